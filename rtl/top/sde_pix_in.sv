// Pixel port, row ring and band-buffer word writer.
module sde_pix_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic [15:0] pix_data,
  input  logic        pix_sol,
  input  logic        pix_sof,
  input  logic        pix_fid,
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_width_words,
  input  logic        free_parity,        // parity of the banks that the next bank edge leaves free
  output logic        write_valid,
  output logic [2:0]  write_bank,
  output logic [8:0]  write_addr,
  output logic [63:0] write_data,
  output logic        frame_start,
  output logic        frame_parity,
  output logic [10:0] rows_started,
  output logic [10:0] rows_complete,
  output logic [3:0]  row0_slot,
  output logic        row_began,          // a row or frame start at the last edge
  output logic [3:0]  newest_slot
);

  // PORT REGISTER
  logic       beat_valid;
  logic [7:0] beat_left;
  logic [7:0] beat_right;
  logic       beat_sol;
  logic       beat_sof;
  logic       beat_fid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_left <= '0;
      beat_right <= '0;
      beat_sol <= 1'b0;
      beat_sof <= 1'b0;
      beat_fid <= 1'b0;
    end else begin
      beat_valid <= pix_valid;
      beat_left <= pix_data[7:0];
      beat_right <= pix_data[15:8];
      beat_sol <= pix_sol;
      beat_sof <= pix_sof;
      beat_fid <= pix_fid;
    end
  end

  // BEAT CLASSIFICATION
  logic       active;          // a frame start has been taken since the core reset
  logic       row_full;        // column W-1 of the current row has been taken
  logic [9:0] column;
  logic [6:0] last_word;
  logic [3:0] line_slot;
  logic       frame_begin;
  logic       row_begin;
  logic       take;
  logic [9:0] pixel_column;
  logic       word_done;
  logic       row_done;

  assign frame_begin = beat_valid & beat_sof & cfg_valid;
  assign row_begin = beat_valid & (beat_sof | beat_sol) & (active | frame_begin);
  assign take = row_begin | (beat_valid & active & ~row_full);
  assign pixel_column = row_begin ? 10'd0 : column;
  assign word_done = take & (pixel_column[2:0] == 3'd7);
  assign row_done = word_done & (pixel_column[9:3] == last_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      row_full <= 1'b0;
      column <= '0;
      last_word <= '0;
      line_slot <= 4'd15;
    end else begin
      last_word <= 7'(cfg_width_words - 8'd1);
      if (frame_begin) begin
        active <= 1'b1;
      end
      if (take) begin
        row_full <= row_done;
        column <= pixel_column + 10'd1;
      end
      if (row_begin) begin
        line_slot <= line_slot + 4'd1;
      end
    end
  end

  // ROW COUNTS
  assign newest_slot = line_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_began <= 1'b0;
      frame_start <= 1'b0;
      frame_parity <= 1'b0;
      rows_started <= '0;
      rows_complete <= '0;
      row0_slot <= '0;
    end else begin
      row_began <= row_begin;
      frame_start <= frame_begin;
      if (frame_begin) begin
        frame_parity <= beat_fid;
        rows_started <= 11'd1;
        rows_complete <= '0;
        row0_slot <= line_slot + 4'd1;
      end else if (row_begin) begin
        if (rows_started != '1) begin
          rows_started <= rows_started + 11'd1;
        end
        rows_complete <= rows_started;
      end else if (row_done) begin
        rows_complete <= rows_started;
      end
    end
  end

  // WORD PACKING
  // Bytes 0 to 6 wait here, and byte 7 completes the word straight into the hold register.
  logic [6:0][7:0] gather_left;
  logic [6:0][7:0] gather_right;
  logic [63:0]     hold_left;
  logic [63:0]     hold_right;
  logic [3:0]      hold_slot;
  logic [6:0]      hold_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_left <= '0;
      gather_right <= '0;
      hold_left <= '0;
      hold_right <= '0;
      hold_slot <= '0;
      hold_word <= '0;
    end else begin
      for (int k = 0; k < 7; k++) begin
        if (take && pixel_column[2:0] == 3'(k)) begin
          gather_left[k] <= beat_left;
          gather_right[k] <= beat_right;
        end
      end
      if (word_done) begin
        hold_left <= {beat_left, gather_left};
        hold_right <= {beat_right, gather_right};
        hold_slot <= line_slot;
        hold_word <= pixel_column[9:3];
      end
    end
  end

  // BANK WRITES
  // Left word first, then right, each on a free edge of the row's bank. Both are written
  // within five edges of completion, well before the next word of the row completes.
  logic pending_left;
  logic pending_right;
  logic write_right;               // eye of the word at the SRAM data pins

  assign write_valid = (pending_left | pending_right) & (hold_slot[0] == free_parity);
  assign write_bank = hold_slot[2:0];
  assign write_addr = {hold_slot[3], ~pending_left, hold_word};
  assign write_data = write_right ? hold_right : hold_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_left <= 1'b0;
      pending_right <= 1'b0;
      write_right <= 1'b0;
    end else begin
      if (word_done) begin
        pending_left <= 1'b1;
        pending_right <= 1'b1;
      end else if (write_valid) begin
        pending_left <= 1'b0;
        pending_right <= pending_left;
      end
      if (write_valid) begin
        write_right <= ~pending_left;
      end
    end
  end

endmodule
