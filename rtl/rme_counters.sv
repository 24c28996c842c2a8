// Packet and byte counters of the 256 entries
//
// Each result reads the two counters of its entry in cycle 17, adds one packet
// and its length in cycle 18 and writes both back in cycle 19. The sums of the
// two older slots still ahead of the register files are kept with their
// entries, and cycle 18 takes the youngest matching one instead of the file's
// data. A counter access from the engine takes the place of a result in the
// same stages, so a written value is forwarded like a sum and a read returns
// the forwarded value.
module rme_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        result_valid,
  input  logic [7:0]  result_entry,
  input  logic [13:0] result_length,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic        access_bytes,
  input  logic [7:0]  access_index,
  input  logic [63:0] access_wdata,
  output logic        access_done,
  output logic [63:0] access_rdata
);

  // cycle 17: slot registered, register files read
  logic        s17_valid;
  logic        s17_result;
  logic        s17_write;
  logic        s17_bytes;
  logic [7:0]  s17_entry;
  logic [13:0] s17_length;
  logic [63:0] s17_wdata;
  logic        s17_wdata_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s17_valid <= 1'b0;
    else
      s17_valid <= result_valid | access_valid;
  end

  always_ff @(posedge clk) begin
    s17_result <= result_valid;
    s17_write <= access_valid & access_write;
    s17_bytes <= access_bytes;
    s17_entry <= result_valid ? result_entry : access_index;
    s17_length <= result_valid ? result_length : 14'd0;
  end

  rme_clock_gate u_s17_wdata_gate (
    .clk        (clk),
    .enable     (access_valid & access_write),
    .test_enable(test_mode),
    .gated_clk  (s17_wdata_clk)
  );

  always_ff @(posedge s17_wdata_clk) begin
    s17_wdata <= access_wdata;
  end

  // cycle 18 stage
  logic        s18_valid;
  logic        s18_result;
  logic        s18_write;
  logic        s18_bytes;
  logic [7:0]  s18_entry;
  logic [13:0] s18_length;
  logic [63:0] s18_wdata;
  logic        s18_wdata_clk;
  logic        s18_packets_from_file;
  logic        s18_packets_from_s19;
  logic        s18_packets_from_s20;
  logic        s18_packets_from_wdata;
  logic        s18_bytes_from_file;
  logic        s18_bytes_from_s19;
  logic        s18_bytes_from_s20;
  logic        s18_bytes_from_wdata;

  // cycle 19 and 20 stages
  logic        s19_valid;
  logic [7:0]  s19_entry;
  logic [63:0] s19_packets;
  logic [63:0] s19_bytes;
  logic        s19_write_packets;
  logic        s19_write_bytes;
  logic        s19_read;
  logic        s19_write;
  logic        s19_read_bytes;
  logic        s19_clk;
  logic [63:0] s20_packets;
  logic [63:0] s20_bytes;
  logic        s20_clk;

  // Forwarding selects are decided in cycle 17 against the slots that will sit
  // in cycles 19 and 20 next to this one, so that cycle 18 holds only the
  // data multiplexer and the adder between the sum register and itself.
  logic match_s19;
  logic match_s20;
  logic write_packets;
  logic write_bytes;

  assign match_s19 = s18_valid & (s17_entry == s18_entry);
  assign match_s20 = s19_valid & (s17_entry == s19_entry);
  assign write_packets = s17_write & ~s17_bytes;
  assign write_bytes = s17_write & s17_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s18_valid <= 1'b0;
    else
      s18_valid <= s17_valid;
  end

  always_ff @(posedge clk) begin
    s18_result <= s17_result;
    s18_write <= s17_write;
    s18_bytes <= s17_bytes;
    s18_entry <= s17_entry;
    s18_length <= s17_length;
    s18_packets_from_wdata <= write_packets;
    s18_packets_from_s19 <= ~write_packets & match_s19;
    s18_packets_from_s20 <= ~write_packets & ~match_s19 & match_s20;
    s18_packets_from_file <= ~write_packets & ~match_s19 & ~match_s20;
    s18_bytes_from_wdata <= write_bytes;
    s18_bytes_from_s19 <= ~write_bytes & match_s19;
    s18_bytes_from_s20 <= ~write_bytes & ~match_s19 & match_s20;
    s18_bytes_from_file <= ~write_bytes & ~match_s19 & ~match_s20;
  end

  rme_clock_gate u_s18_wdata_gate (
    .clk        (clk),
    .enable     (s17_valid & s17_write),
    .test_enable(test_mode),
    .gated_clk  (s18_wdata_clk)
  );

  always_ff @(posedge s18_wdata_clk) begin
    s18_wdata <= s17_wdata;
  end

  // register files, split by entry bit 7
  logic [63:0] packets_low_rdata;
  logic [63:0] packets_high_rdata;
  logic [63:0] bytes_low_rdata;
  logic [63:0] bytes_high_rdata;

  rme_rf_128x64 u_packets_low (
    .clk         (clk),
    .read_enable (s17_valid & ~s17_entry[7]),
    .read_addr   (s17_entry[6:0]),
    .rdata       (packets_low_rdata),
    .write_enable(s19_valid & s19_write_packets & ~s19_entry[7]),
    .write_addr  (s19_entry[6:0]),
    .wdata       (s19_packets)
  );

  rme_rf_128x64 u_packets_high (
    .clk         (clk),
    .read_enable (s17_valid & s17_entry[7]),
    .read_addr   (s17_entry[6:0]),
    .rdata       (packets_high_rdata),
    .write_enable(s19_valid & s19_write_packets & s19_entry[7]),
    .write_addr  (s19_entry[6:0]),
    .wdata       (s19_packets)
  );

  rme_rf_128x64 u_bytes_low (
    .clk         (clk),
    .read_enable (s17_valid & ~s17_entry[7]),
    .read_addr   (s17_entry[6:0]),
    .rdata       (bytes_low_rdata),
    .write_enable(s19_valid & s19_write_bytes & ~s19_entry[7]),
    .write_addr  (s19_entry[6:0]),
    .wdata       (s19_bytes)
  );

  rme_rf_128x64 u_bytes_high (
    .clk         (clk),
    .read_enable (s17_valid & s17_entry[7]),
    .read_addr   (s17_entry[6:0]),
    .rdata       (bytes_high_rdata),
    .write_enable(s19_valid & s19_write_bytes & s19_entry[7]),
    .write_addr  (s19_entry[6:0]),
    .wdata       (s19_bytes)
  );

  // cycle 18: forward and add
  logic [63:0] packets_file;
  logic [63:0] bytes_file;
  logic [63:0] packets_old;
  logic [63:0] bytes_old;
  logic [63:0] packets_sum;
  logic [63:0] bytes_sum;

  assign packets_file = s18_entry[7] ? packets_high_rdata : packets_low_rdata;
  assign bytes_file = s18_entry[7] ? bytes_high_rdata : bytes_low_rdata;

  assign packets_old = ({64{s18_packets_from_file}} & packets_file)
                     | ({64{s18_packets_from_s19}} & s19_packets)
                     | ({64{s18_packets_from_s20}} & s20_packets)
                     | ({64{s18_packets_from_wdata}} & s18_wdata);
  assign bytes_old = ({64{s18_bytes_from_file}} & bytes_file)
                   | ({64{s18_bytes_from_s19}} & s19_bytes)
                   | ({64{s18_bytes_from_s20}} & s20_bytes)
                   | ({64{s18_bytes_from_wdata}} & s18_wdata);

  assign packets_sum = packets_old + {63'd0, s18_result};
  assign bytes_sum = bytes_old + {50'd0, s18_length};

  // cycle 19: sums held for the write and for forwarding
  always_ff @(posedge clk) begin
    if (!rst_n)
      s19_valid <= 1'b0;
    else
      s19_valid <= s18_valid;
  end

  rme_clock_gate u_s19_gate (
    .clk        (clk),
    .enable     (s18_valid),
    .test_enable(test_mode),
    .gated_clk  (s19_clk)
  );

  always_ff @(posedge s19_clk) begin
    s19_entry <= s18_entry;
    s19_packets <= packets_sum;
    s19_bytes <= bytes_sum;
    s19_write_packets <= s18_result | (s18_write & ~s18_bytes);
    s19_write_bytes <= s18_result | (s18_write & s18_bytes);
    s19_read <= ~s18_result & ~s18_write;
    s19_write <= s18_write;
    s19_read_bytes <= s18_bytes;
  end

  // An engine access is done in cycle 19, when a read has its data and a
  // write reaches the register file at the edge that ends the cycle.
  assign access_done = s19_valid & (s19_read | s19_write);
  assign access_rdata = s19_read_bytes ? s19_bytes : s19_packets;

  // Cycle 20 keeps the sums that the files took at the last edge, because the
  // slot now in cycle 18 read the files at that same edge and saw the old words.
  rme_clock_gate u_s20_gate (
    .clk        (clk),
    .enable     (s19_valid),
    .test_enable(test_mode),
    .gated_clk  (s20_clk)
  );

  always_ff @(posedge s20_clk) begin
    s20_packets <= s19_packets;
    s20_bytes <= s19_bytes;
  end

endmodule
