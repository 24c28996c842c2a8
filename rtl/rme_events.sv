// Event FIFO and drop counter
//
// The FIFO is a shifting queue whose head is the ev_data register, so the word
// on ev_data counts as held until the edge that ends its cycle. In a cycle that
// begins with n words, the head leaves, the older words move up by one and the
// valid candidates take the next free places in index order, as long as they
// fit in 8 - n. The rest are counted as dropped.
module rme_events (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [4:0]       candidate_valid,
  input  logic [4:0][31:0] candidate_data,
  output logic             ev_valid,
  output logic [31:0]      ev_data,
  output logic [31:0]      drop_count,
  output logic             drop_pulse
);

  localparam int DEPTH = 8;
  localparam int CANDIDATES = 5;

  // With no free place reused in the cycle that empties it, a cycle never
  // begins with more than 7 words, so the eighth place is not built.
  localparam int PLACES = DEPTH - 1;

  logic [2:0]  count;

  // Packed, so that synthesis never infers a memory and widens it, which
  // renamed the word registers apart from the RTL's.
  logic [PLACES-1:0][31:0] words;

  // places of the candidates
  logic [2:0] base;
  logic [2:0] rank [CANDIDATES];
  logic [3:0] place [CANDIDATES];
  logic [2:0] arrivals;
  logic [3:0] demand;
  logic [2:0] accepted;
  logic [2:0] dropped;
  logic [2:0] count_next;

  always_comb begin
    base = (count == 3'd0) ? 3'd0 : count - 3'd1;
    arrivals = 3'd0;
    for (int k = 0; k < CANDIDATES; k++) begin
      rank[k] = arrivals;
      place[k] = {1'b0, base} + {1'b0, rank[k]};
      arrivals = arrivals + {2'd0, candidate_valid[k]};
    end
  end

  assign demand = {1'b0, count} + {1'b0, arrivals};
  assign dropped = (demand > 4'(DEPTH)) ? 3'(demand - 4'(DEPTH)) : 3'd0;
  assign accepted = arrivals - dropped;
  assign count_next = base + accepted;

  // queue shift and fill
  for (genvar i = 0; i < PLACES; i++) begin : g_place
    logic        fill;
    logic [31:0] arriving;

    always_comb begin
      fill = 1'b0;
      arriving = '0;
      for (int k = 0; k < CANDIDATES; k++) begin
        if (candidate_valid[k] && place[k] == 4'(i)) begin
          fill = 1'b1;
          arriving = arriving | candidate_data[k];
        end
      end
    end

    if (i < PLACES - 1) begin : g_shift
      logic shift;

      assign shift = 3'(i + 1) < count;

      always_ff @(posedge clk) begin
        if (shift)
          words[i] <= words[i + 1];
        else if (fill)
          words[i] <= arriving;
      end
    end else begin : g_tail
      always_ff @(posedge clk) begin
        if (fill)
          words[i] <= arriving;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      ev_valid <= 1'b0;
    end else begin
      count <= count_next;
      ev_valid <= count_next != 3'd0;
    end
  end

  assign ev_data = words[0];

  // drop counter and interrupt pulse
  // The drops of a cycle are registered before they are added, so that the
  // candidates' logic and the 32-bit add do not share one cycle.
  logic [2:0] dropped_q;
  logic drop_recent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_q <= 3'd0;
      drop_count <= 32'd0;
      drop_recent <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      dropped_q <= dropped;
      drop_count <= drop_count + {29'd0, dropped_q};
      drop_recent <= dropped_q != 3'd0;
      drop_pulse <= (dropped_q != 3'd0) | drop_recent;
    end
  end

endmodule
