// Result merge of the four instances and the answer queue toward the east edge.
module sde_res_merge
  import sde_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       copy_closed,
  input  logic [3:0]       copy_overwritten,
  input  logic [3:0]       part_valid,
  input  logic [3:0][63:0] part_data,
  input  logic             answer_valid,
  input  logic [34:0]      answer_word,
  output logic             res_valid,
  output logic [63:0]      res_data
);

  // Results never meet, so each stage ORs its inputs. Every source is zeroed while not
  // valid, and bits [63:62] of a result are always zero, so they are not carried.
  localparam int MERGE_STAGES = RES_DELAY - 2;
  localparam int WORD_WIDTH = 62;

  function automatic logic [WORD_WIDTH-1:0] gate(input logic valid, input logic [63:0] data);
    return valid ? data[WORD_WIDTH-1:0] : '0;
  endfunction

  // STALE COPIES
  // One flag for each job in flight on an instance, written when its copy window closes and
  // read with its result. An instance holds at most three jobs between the two.
  logic [3:0][63:0] part_word;

  for (genvar i = 0; i < 4; i++) begin : g_part
    logic [3:0] copy_stale;
    logic [1:0] write_entry;
    logic [1:0] read_entry;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_stale <= '0;
        write_entry <= '0;
        read_entry <= '0;
      end else begin
        if (copy_closed[i]) begin
          copy_stale[write_entry] <= copy_overwritten[i];
          write_entry <= write_entry + 2'd1;
        end
        if (part_valid[i]) begin
          read_entry <= read_entry + 2'd1;
        end
      end
    end

    assign part_word[i] = copy_stale[read_entry] ? {29'd0, ST_STALE, part_data[i][31:0]} : part_data[i];
  end

  // ANSWER WIRE STAGE
  logic        answer_wire_valid;
  logic [34:0] answer_wire_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_wire_valid <= 1'b0;
      answer_wire_word <= '0;
    end else begin
      answer_wire_valid <= answer_valid;
      answer_wire_word <= answer_word;
    end
  end

  // PARTITION PIN REGISTERS
  logic                  west_valid;     // u_corr0, u_corr2 and the answers
  logic [WORD_WIDTH-1:0] west_data;
  logic                  east_valid;     // u_corr1 and u_corr3
  logic [WORD_WIDTH-1:0] east_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      west_data <= '0;
      east_valid <= 1'b0;
      east_data <= '0;
    end else begin
      west_valid <= part_valid[0] | part_valid[2] | answer_wire_valid;
      west_data <= gate(part_valid[0], part_word[0]) | gate(part_valid[2], part_word[2]) | WORD_WIDTH'(answer_wire_word);
      east_valid <= part_valid[1] | part_valid[3];
      east_data <= gate(part_valid[1], part_word[1]) | gate(part_valid[3], part_word[3]);
    end
  end

  // MERGE STAGES
  logic [MERGE_STAGES-1:0]                 merge_valid;
  logic [MERGE_STAGES-1:0][WORD_WIDTH-1:0] merge_data;
  logic [WORD_WIDTH-1:0]                   result_word;

  assign res_data = {2'b00, result_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= '0;
      merge_data <= '0;
      res_valid <= 1'b0;
      result_word <= '0;
    end else begin
      merge_valid[0] <= west_valid | east_valid;
      merge_data[0] <= west_data | east_data;
      for (int s = 1; s < MERGE_STAGES; s++) begin
        merge_valid[s] <= merge_valid[s-1];
        merge_data[s] <= merge_data[s-1];
      end
      res_valid <= merge_valid[MERGE_STAGES-1];
      result_word <= merge_data[MERGE_STAGES-1];
    end
  end

endmodule
