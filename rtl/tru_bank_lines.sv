// Line SRAMs of a bank, one for each half, with the beat write and release read ports.
module tru_bank_lines
  import tru_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  check_enable,          // high once the partition has seen its reset (simulation only)
  input  logic                  scan_en,

  input  logic                  beat_valid,       // port, gates the data input register
  input  logic [FLIT_BITS-1:0]  beat_data,
  input  logic                  beat_valid_q,     // cycle c+3
  input  logic [INDEX_BITS-1:0] beat_index_q,
  input  logic                  beat_half_q,
  input  logic                  accept,

  input  logic                  read_valid,
  input  logic [INDEX_BITS-1:0] read_index,
  input  logic                  read_half,

  output logic                  rdata_valid,
  output logic [FLIT_BITS-1:0]  rdata,
  output logic                  rdata_half
);

  logic                  beat_clk;
  logic [FLIT_BITS-1:0]  beat_data_q;

  logic                  write_clk;
  logic                  write_valid_q;
  logic [INDEX_BITS-1:0] write_index_q;
  logic                  write_half_q;
  logic [FLIT_BITS-1:0]  write_data_q;

  logic                  write0;
  logic                  write1;
  logic                  read0;
  logic                  read1;
  logic                  enable0;
  logic                  enable1;
  logic [INDEX_BITS-1:0] address0;
  logic [INDEX_BITS-1:0] address1;
  logic [FLIT_BITS-1:0]  read_data0;
  logic [FLIT_BITS-1:0]  read_data1;

  logic                  load_valid_q;
  logic                  load_half_q;
  logic                  rdata_clk;

  // BEAT INPUT REGISTER
  // The data bus is shared by all banks, so the register loads only on this bank's beats.
  tru_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (beat_valid),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data_q <= beat_data;
  end

  // BEAT WRITE REGISTER
  tru_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (beat_valid_q),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= beat_data_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    write_index_q <= beat_index_q;
    write_half_q <= beat_half_q;
  end

  // PORT SCHEDULE
  assign write0 = write_valid_q & ~write_half_q;
  assign write1 = write_valid_q & write_half_q;
  assign read0 = read_valid & ~read_half;
  assign read1 = read_valid & read_half;
  assign enable0 = write0 | read0;
  assign enable1 = write1 | read1;
  assign address0 = write0 ? write_index_q : read_index;
  assign address1 = write1 ? write_index_q : read_index;

  tru_sram_64x256 u_half0 (
    .clk       (clk),
    .enable    (enable0),
    .write     (write0),
    .address   (address0),
    .write_data(write_data_q),
    .read_data (read_data0)
  );

  tru_sram_64x256 u_half1 (
    .clk       (clk),
    .enable    (enable1),
    .write     (write1),
    .address   (address1),
    .write_data(write_data_q),
    .read_data (read_data1)
  );

  // The release scheduler orders each line's reads around the beats in flight.
  always @(posedge clk) begin
    if (reset_n && check_enable) begin
      half0_write_read: assert (!(write0 && read0));
      half1_write_read: assert (!(write1 && read1));
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_valid_q <= 1'b0;
      load_half_q <= 1'b0;
      rdata_valid <= 1'b0;
      rdata_half <= 1'b0;
    end else begin
      load_valid_q <= read_valid;
      load_half_q <= read_valid & read_half;
      rdata_valid <= load_valid_q;
      rdata_half <= load_half_q;
    end
  end

  tru_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (load_valid_q),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= load_half_q ? read_data1 : read_data0;
  end

endmodule
