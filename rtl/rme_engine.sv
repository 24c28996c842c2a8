// Table access engine
//
// We hold one table command at a time, taken from software first and from
// the scrubber otherwise, and put it into the next idle lookup slot, or the
// next two for a bitmap write. Words are encoded and masked when the command
// is accepted, so registers alone drive the access bus along the spine. We
// follow the slot down the pipeline, and the command completes when the slot
// returns to the west column, when the action stage hands back its entry, or
// when the counters have read or written the entry. The slot's bit ends with
// its command, so that a slot acts only for the command that issued it.
module rme_engine
  import rme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  // software command
  input  logic         cmd_toggle,
  input  logic [2:0]   cmd_mem,
  input  logic [1:0]   cmd_part,
  input  logic [7:0]   cmd_index,
  input  logic         cmd_write,
  input  logic [127:0] cmd_data,
  input  logic [127:0] cmd_mask,
  output logic         cmd_seen,
  output logic         busy,
  output logic         abandoned,
  output logic         read_corrected,
  output logic         read_uncorrectable,
  output logic         beat_error,
  output logic [127:0] read_data,

  // scrubber command
  input  logic         scrub_valid,
  input  logic         scrub_write,
  input  logic [2:0]   scrub_mem,
  input  logic [1:0]   scrub_part,
  input  logic [7:0]   scrub_index,
  input  logic [127:0] scrub_data,
  output logic         scrub_grant,

  // completion
  output logic         done,
  output logic         done_scrub,
  output logic         done_write,
  output logic [2:0]   done_mem,
  output logic [1:0]   done_part,
  output logic [7:0]   done_index,
  output logic [127:0] done_data,
  output logic         done_corrected,
  output logic         done_uncorrectable,

  // partition access bus, cycle 0
  input  logic         lookup_valid,
  output logic [3:0]   acc_valid,
  output logic         acc_write,
  output logic [1:0]   acc_mem,
  output logic [7:0]   acc_index,
  output logic         acc_beat,
  output logic [63:0]  acc_data,

  // partition returns, cycle 12
  input  logic [127:0] part_rdata,
  input  logic [3:0]   part_corrected,
  input  logic [3:0]   part_uncorrectable,
  input  logic [3:0]   part_beat_error,
  output logic [3:0]   part_scrub_read,

  // action stage, out in cycle 14, back in cycle 16
  output logic         action_valid,
  output logic         action_write,
  output logic         action_scrub,
  output logic [7:0]   action_index,
  output logic [33:0]  action_wdata,
  output logic         fallback_load,
  output logic [26:0]  fallback_data,
  input  logic [33:0]  action_rdata,
  input  logic         action_corrected,
  input  logic         action_uncorrectable,

  // counters, out in cycle 16, done in cycle 19
  output logic         counter_valid,
  output logic         counter_write,
  output logic         counter_bytes,
  output logic [7:0]   counter_index,
  output logic [63:0]  counter_wdata,
  input  logic         counter_done,
  input  logic [63:0]  counter_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT
  } phase_t;

  phase_t       phase_q;
  logic         scrub_q;
  logic         write_q;
  logic [2:0]   mem_q;
  logic [1:0]   part_q;
  logic [7:0]   index_q;
  logic         beat_q;
  logic [63:0]  data_q;
  logic [63:0]  hold_q;
  logic [3:0]   part_slot_q;
  logic [16:1]  stage_q;

  logic         domains_ready;
  logic         software_request;
  logic         accept_software;
  logic         accept_scrub;
  logic         accept;
  logic         next_write;
  logic [2:0]   next_mem;
  logic [1:0]   next_part;
  logic [7:0]   next_index;
  // bits 127:120 carry no data in any word
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] source_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0] source_mask;
  logic [54:0]  node_codeword;
  logic [127:0] bitmap_codeword;
  logic [33:0]  action_codeword;
  logic [63:0]  first_beat;
  logic [63:0]  second_beat;

  logic         bitmap_write;
  logic         counter_command;
  logic         issue;
  logic         issue_last;
  logic         done_beat_error;

  // arbitration
  assign domains_ready = rst_n && cfg_rst_n;
  assign software_request = domains_ready && (cmd_toggle != cmd_seen);
  assign accept_software = (phase_q == IDLE) && software_request;
  assign accept_scrub = (phase_q == IDLE) && rst_n && !software_request && scrub_valid;
  assign accept = accept_software || accept_scrub;
  assign scrub_grant = accept_scrub;

  // The copy of the toggle follows the slave while either domain is in
  // reset, so that neither reset alone can start a command.
  always_ff @(posedge clk) begin
    if (!domains_ready || accept_software)
      cmd_seen <= cmd_toggle;
  end

  // command source
  always_comb begin
    if (accept_software) begin
      next_write = cmd_write;
      next_mem = cmd_mem;
      next_part = cmd_part;
      next_index = cmd_index;
      source_data = cmd_data;
      source_mask = cmd_mask;
    end else begin
      next_write = scrub_write;
      next_mem = scrub_mem;
      next_part = scrub_part;
      next_index = scrub_index;
      source_data = scrub_data;
      source_mask = '0;
    end
  end

  // check bits
  rme_secded_encode #(
    .DATA_BITS (48),
    .CHECK_BITS(6)
  ) u_node_encode (
    .data    (source_data[47:0]),
    .codeword(node_codeword)
  );

  rme_secded_encode #(
    .DATA_BITS (120),
    .CHECK_BITS(7)
  ) u_bitmap_encode (
    .data    (source_data[119:0]),
    .codeword(bitmap_codeword)
  );

  rme_secded_encode #(
    .DATA_BITS (27),
    .CHECK_BITS(6)
  ) u_action_encode (
    .data    (source_data[26:0]),
    .codeword(action_codeword)
  );

  // The second word carries beat 1 of a bitmap write, or the action data
  // without the mask for the fallback register.
  always_comb begin
    first_beat = source_data[63:0];
    second_beat = '0;
    case (next_mem)
      COMMAND_NODE,
      COMMAND_LEAF: begin
        first_beat = {9'd0, node_codeword ^ source_mask[54:0]};
      end
      COMMAND_BITMAP_LOW,
      COMMAND_BITMAP_HIGH: begin
        first_beat = bitmap_codeword[63:0] ^ source_mask[63:0];
        second_beat = bitmap_codeword[127:64] ^ source_mask[127:64];
      end
      COMMAND_ACTION: begin
        first_beat = {30'd0, action_codeword ^ source_mask[33:0]};
        second_beat = {37'd0, source_data[26:0]};
      end
      // counters take the value as it is
      default: begin
      end
    endcase
  end

  // command registers
  always_ff @(posedge clk) begin
    if (accept) begin
      scrub_q <= accept_scrub;
      write_q <= next_write;
      mem_q <= next_mem;
      part_q <= next_part;
      index_q <= next_index;
      beat_q <= 1'b0;
      data_q <= first_beat;
      hold_q <= second_beat;
    end else if (issue && !issue_last) begin
      beat_q <= 1'b1;
      data_q <= hold_q;
    end
  end

  // slot issue
  assign bitmap_write = write_q && (mem_q == COMMAND_BITMAP_LOW || mem_q == COMMAND_BITMAP_HIGH);
  assign counter_command = (mem_q == COMMAND_PACKETS) || (mem_q == COMMAND_BYTES);
  assign issue = (phase_q == ISSUE) && !lookup_valid;
  assign issue_last = issue && !(bitmap_write && !beat_q);

  assign acc_valid = part_slot_q & {4{!lookup_valid}};
  assign acc_write = write_q;
  assign acc_mem = mem_q[1:0];
  assign acc_index = index_q;
  assign acc_beat = beat_q;
  assign acc_data = data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      part_slot_q <= '0;
      stage_q <= '0;
    end else begin
      // A command is taken in the cycle after it completes, so its slot's
      // bit must not go on down the pipeline under the next command.
      if (done)
        stage_q <= '0;
      else
        stage_q <= {stage_q[15:1], issue_last};
      case (phase_q)
        IDLE: begin
          if (accept) begin
            phase_q <= ISSUE;
            part_slot_q <= next_mem[2] ? 4'd0 : 4'd1 << next_part;
          end
        end
        ISSUE: begin
          if (issue_last) begin
            phase_q <= WAIT;
            part_slot_q <= '0;
          end
        end
        WAIT: begin
          if (done)
            phase_q <= IDLE;
        end
        default: begin
          phase_q <= IDLE;
        end
      endcase
    end
  end

  // slot returns
  assign part_scrub_read = (stage_q[12] && scrub_q && !write_q && !mem_q[2]) ? 4'd1 << part_q : 4'd0;

  assign action_valid = stage_q[14] && (mem_q == COMMAND_ACTION);
  assign action_write = write_q;
  assign action_scrub = scrub_q;
  assign action_index = index_q;
  assign action_wdata = data_q[33:0];
  assign fallback_load = action_valid && write_q && !scrub_q && (index_q == ENTRY_FALLBACK);
  assign fallback_data = hold_q[26:0];

  assign counter_valid = stage_q[16] && counter_command;
  assign counter_write = write_q;
  assign counter_bytes = mem_q == COMMAND_BYTES;
  assign counter_index = index_q;
  assign counter_wdata = data_q;

  // completion
  always_comb begin
    done = 1'b0;
    done_data = '0;
    done_corrected = 1'b0;
    done_uncorrectable = 1'b0;
    done_beat_error = 1'b0;
    if (phase_q == WAIT) begin
      if (!mem_q[2]) begin
        done = stage_q[12];
        done_data = part_rdata;
        done_corrected = part_corrected[part_q];
        done_uncorrectable = part_uncorrectable[part_q];
        done_beat_error = part_beat_error[part_q];
      end else if (mem_q == COMMAND_ACTION) begin
        done = stage_q[16];
        done_data = {94'd0, action_rdata};
        done_corrected = action_corrected;
        done_uncorrectable = action_uncorrectable;
      end else begin
        // a counter write is done once the register file has taken it
        done = counter_done;
        done_data = {64'd0, counter_rdata};
      end
    end
  end

  assign done_scrub = scrub_q;
  assign done_write = write_q;
  assign done_mem = mem_q;
  assign done_part = part_q;
  assign done_index = index_q;

  assign busy = (phase_q != IDLE) && !scrub_q;

  // Outcome of the last software command
  // The slave samples the core on alternate edges only, so it cannot tell a
  // completion from a core reset that follows it within a cfg_clk cycle. We
  // mark a software command that the core reset finds waiting or in progress,
  // and keep the mark through the core reset until the next command starts.
  always_ff @(posedge clk) begin
    if (!cfg_rst_n)
      abandoned <= 1'b0;
    else if (!rst_n)
      abandoned <= abandoned | busy | (cmd_toggle != cmd_seen);
    else if (accept_software)
      abandoned <= 1'b0;
  end

  // Read results are configuration registers kept in the core, so they keep
  // their value through a core reset and clear with the configuration reset.
  always_ff @(posedge clk) begin
    if (done && !scrub_q) begin
      beat_error <= done_beat_error;
      if (!write_q) begin
        read_data <= done_data;
        read_corrected <= done_corrected;
        read_uncorrectable <= done_uncorrectable;
      end
    end else if (!cfg_rst_n) begin
      read_data <= '0;
      read_corrected <= 1'b0;
      read_uncorrectable <= 1'b0;
      beat_error <= 1'b0;
    end
  end

endmodule
