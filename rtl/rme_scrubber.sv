// Memory scrubber
//
// We walk every node, leaf and bitmap word of the four partitions and then
// the action table, one read command at a time through the engine. A word
// with one corrected bit is written back as a second command with fresh check
// bits, and a software write to that word that completes in between cancels
// the write-back. An uncorrectable word is left alone and raises the interrupt.
module rme_scrubber
  import rme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,

  // command to the engine
  output logic         request_valid,
  output logic         request_write,
  output logic [2:0]   request_mem,
  output logic [1:0]   request_part,
  output logic [7:0]   request_index,
  output logic [127:0] request_data,
  input  logic         grant,

  // engine completion
  input  logic         done,
  input  logic         done_scrub,
  input  logic         done_write,
  input  logic [2:0]   done_mem,
  input  logic [1:0]   done_part,
  input  logic [7:0]   done_index,
  input  logic [127:0] done_data,
  input  logic         done_corrected,
  input  logic         done_uncorrectable,

  output logic         uncorrectable_pulse,
  output logic [15:0]  passes
);

  typedef enum logic [1:0] {
    READ,
    READ_WAIT,
    WRITE_BACK,
    WRITE_WAIT
  } state_t;

  state_t       state_q;
  logic [2:0]   mem_q;
  logic [1:0]   part_q;
  logic [7:0]   index_q;
  logic [127:0] word_q;
  logic         found_q;
  logic         found_held_q;

  logic [7:0]   last_index;
  logic         own_done;
  logic         overwritten;
  logic         advance;
  logic         found;

  // The pass count adds its 1 in the cycle after the pass ends, so that the
  // completion's compares and the 16-bit add are not timed in one cycle
  // (runs T9 and TN3 missed setup from u_engine.done_part to passes).
  logic         pass_end_q;

  // requests
  assign request_valid = enable && (state_q == READ || state_q == WRITE_BACK);
  assign request_write = state_q == WRITE_BACK;
  assign request_mem = mem_q;
  assign request_part = part_q;
  assign request_index = index_q;
  assign request_data = word_q;

  // completions
  assign own_done = done && done_scrub;

  assign overwritten = (state_q == WRITE_BACK) && done && !done_scrub && done_write
                    && done_mem == mem_q && done_index == index_q
                    && (mem_q == COMMAND_ACTION || done_part == part_q);

  assign found = (state_q == READ_WAIT) && own_done && done_uncorrectable;

  always_comb begin
    advance = 1'b0;
    case (state_q)
      READ_WAIT: advance = own_done && !(done_corrected && !done_uncorrectable);
      WRITE_BACK: advance = overwritten;
      WRITE_WAIT: advance = own_done;
      default: advance = 1'b0;
    endcase
  end

  // walk order
  always_comb begin
    case (mem_q)
      COMMAND_NODE: last_index = 8'd20;
      COMMAND_LEAF: last_index = 8'd63;
      default: last_index = 8'd255;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= READ;
      mem_q <= COMMAND_NODE;
      part_q <= 2'd0;
      index_q <= 8'd0;
      passes <= '0;
      pass_end_q <= 1'b0;
    end else begin
      case (state_q)
        READ: begin
          if (grant)
            state_q <= READ_WAIT;
        end
        READ_WAIT: begin
          if (own_done && advance)
            state_q <= READ;
          else if (own_done)
            state_q <= WRITE_BACK;
        end
        WRITE_BACK: begin
          if (advance)
            state_q <= READ;
          else if (grant)
            state_q <= WRITE_WAIT;
        end
        WRITE_WAIT: begin
          if (own_done)
            state_q <= READ;
        end
        default: begin
          state_q <= READ;
        end
      endcase

      pass_end_q <= 1'b0;
      if (pass_end_q)
        passes <= passes + 16'd1;

      if (advance) begin
        if (index_q != last_index) begin
          index_q <= index_q + 8'd1;
        end else begin
          index_q <= 8'd0;
          if (mem_q == COMMAND_ACTION) begin
            mem_q <= COMMAND_NODE;
            pass_end_q <= 1'b1;
          end else if (mem_q != COMMAND_BITMAP_HIGH) begin
            mem_q <= mem_q + 3'd1;
          end else if (part_q != 2'd3) begin
            mem_q <= COMMAND_NODE;
            part_q <= part_q + 2'd1;
          end else begin
            mem_q <= COMMAND_ACTION;
            part_q <= 2'd0;
          end
        end
      end
    end
  end

  // corrected word for the write-back
  always_ff @(posedge clk) begin
    if (state_q == READ_WAIT && own_done)
      word_q <= done_data;
  end

  // interrupt pulse, two cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_q <= 1'b0;
      found_held_q <= 1'b0;
    end else begin
      found_q <= found;
      found_held_q <= found_q;
    end
  end

  assign uncorrectable_pulse = found_q || found_held_q;

endmodule
