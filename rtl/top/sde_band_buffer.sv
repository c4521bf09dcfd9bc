// Eight row banks with read capture and one read bus per facing pair.
module sde_band_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       bank_enable,
  input  logic [7:0]       bank_write,
  input  logic [7:0][8:0]  bank_addr,
  input  logic [63:0]      write_data,
  output logic [3:0][63:0] pair_data
);

  logic [7:0][63:0] read_data;
  logic [7:0]       read_done;        // bank was read at the last edge
  logic [7:0]       capture_clk;
  logic [7:0][63:0] capture;
  logic [3:0]       odd_read;         // pair bus shows its odd bank

  // BANKS AND CAPTURE
  // The capture register takes the SRAM output pins and nothing else, since clock to data
  // leaves under a nanosecond of the cycle at the slow corner.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    sde_sram_512x64 u_bank (
      .clk   (clk),
      .enable(bank_enable[b]),
      .write (bank_write[b]),
      .addr  (bank_addr[b]),
      .wdata (write_data),
      .rdata (read_data[b])
    );

    sde_clock_gate u_capture_gate (
      .clk    (clk),
      .enable (read_done[b]),
      .scan_en(scan_en),
      .gclk   (capture_clk[b])
    );

    always_ff @(posedge capture_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        capture[b] <= '0;
      end else begin
        capture[b] <= read_data[b];
      end
    end
  end

  // READ FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= '0;
      odd_read <= '0;
    end else begin
      read_done <= bank_enable & ~bank_write;
      for (int p = 0; p < 4; p++) begin
        odd_read[p] <= read_done[2 * p + 1];
      end
    end
  end

  // PAIR BUSES
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_data[p] = odd_read[p] ? capture[2 * p + 1] : capture[2 * p];
    end
  end

endmodule
