// Fixed bank schedule, load request stages and read-data crossbar.
module sde_load_xbar
  import sde_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       req_valid,
  input  logic [3:0][8:0]  req_addr,
  output logic [3:0][2:0]  ld_bank,
  output logic [3:0]       rsp_valid,
  output logic [3:0][63:0] rsp_data,
  input  logic             write_valid,
  input  logic [2:0]       write_bank,
  input  logic [8:0]       write_addr,
  output logic             free_parity,
  output logic [7:0]       bank_enable,
  output logic [7:0]       bank_write,
  output logic [7:0][8:0]  bank_addr,
  input  logic [3:0][63:0] pair_data
);

  // A request sampled at edge m passes the port, wire and bank registers, is read by the
  // SRAM at m + 3, captured at m + 4 and returns through select, wire and port registers,
  // which gives LOAD_DELAY = 8 at the partition pins.
  localparam int REQUEST_STAGES = 3;
  localparam int BANK_AHEAD = BANK_LEAD + REQUEST_STAGES + 1;   // lead of ld_bank over the phase

  // SCHEDULE
  // Instance i owns bank (t + 2i) mod 8 at SRAM edge t, and the phase reads t mod 8 after edge t.
  logic [2:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        ld_bank[i] <= 3'(BANK_AHEAD + 2 * i);
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        ld_bank[i] <= ld_bank[i] + 3'd1;
      end
    end
  end

  assign free_parity = ~phase[0];

  // REQUEST STAGES
  logic [3:0]      port_valid;      // at the partition pins
  logic [3:0][8:0] port_addr;
  logic [3:0]      wire_valid;      // halfway to the banks
  logic [3:0][8:0] wire_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= '0;
      port_addr <= '0;
      wire_valid <= '0;
      wire_addr <= '0;
    end else begin
      port_valid <= req_valid;
      port_addr <= req_addr;
      wire_valid <= port_valid;
      wire_addr <= port_addr;
    end
  end

  // BANK REGISTERS
  // Loaded one edge ahead of the SRAM edge, so the bank edge is the phase plus two.
  logic [7:0]      owned;
  logic [7:0][1:0] owner;
  logic [7:0]      write_hit;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] offset;
      offset = 3'(b) - phase - 3'd2;
      owned[b] = ~offset[0];
      owner[b] = offset[2:1];
      write_hit[b] = write_valid & (write_bank == 3'(b));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
      bank_addr <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        bank_enable[b] <= write_hit[b] | (owned[b] & wire_valid[owner[b]]);
        bank_write[b] <= write_hit[b];
        bank_addr[b] <= write_hit[b] ? write_addr : wire_addr[owner[b]];
      end
    end
  end

  // READ TRACKING
  // Each instance's read at the bank register, SRAM and capture edges, and the pair bus that
  // its capture lands on. The pair is registered a cycle ahead to keep the phase counter off
  // the wide crossbar selects: after edge t + 1 it is that of bank (t + 2i) mod 8.
  logic [3:0]      read_at_bank;
  logic [3:0]      read_at_sram;
  logic [3:0]      read_at_capture;
  logic [3:0][1:0] source_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_at_bank <= '0;
      read_at_sram <= '0;
      read_at_capture <= '0;
      source_pair <= '0;
    end else begin
      read_at_bank <= wire_valid;
      read_at_sram <= read_at_bank;
      read_at_capture <= read_at_sram;
      for (int i = 0; i < 4; i++) begin
        source_pair[i] <= 2'((phase + 3'(2 * i)) >> 1);
      end
    end
  end

  // RETURN STAGES
  logic [3:0]       select_valid;     // at the crossbar
  logic [3:0][63:0] select_data;
  logic [3:0]       return_valid;     // halfway to the partition
  logic [3:0][63:0] return_data;
  logic [3:0]       select_clk;
  logic [3:0]       return_clk;
  logic [3:0]       port_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= '0;
      return_valid <= '0;
      rsp_valid <= '0;
    end else begin
      select_valid <= read_at_capture;
      return_valid <= select_valid;
      rsp_valid <= return_valid;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_return
    sde_clock_gate u_select_gate (
      .clk    (clk),
      .enable (read_at_capture[i]),
      .scan_en(scan_en),
      .gclk   (select_clk[i])
    );

    sde_clock_gate u_return_gate (
      .clk    (clk),
      .enable (select_valid[i]),
      .scan_en(scan_en),
      .gclk   (return_clk[i])
    );

    sde_clock_gate u_port_gate (
      .clk    (clk),
      .enable (return_valid[i]),
      .scan_en(scan_en),
      .gclk   (port_clk[i])
    );

    always_ff @(posedge select_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        select_data[i] <= '0;
      end else begin
        select_data[i] <= pair_data[source_pair[i]];
      end
    end

    always_ff @(posedge return_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        return_data[i] <= '0;
      end else begin
        return_data[i] <= select_data[i];
      end
    end

    always_ff @(posedge port_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        rsp_data[i] <= '0;
      end else begin
        rsp_data[i] <= return_data[i];
      end
    end
  end

endmodule
