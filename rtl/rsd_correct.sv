// Drain sequencer: paces the search and the buffer reads and writes corrected columns.
module rsd_correct (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        ch_ready,
  output logic        ch_start,
  output logic        ch_step,
  input  logic        ch_err_valid,
  input  logic [63:0] ch_err,
  input  logic        ch_uncorrectable,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  input  logic [3:0]  of_free,
  output logic        of_wr,
  output logic [65:0] of_data,
  output logic        drain_done,
  output logic [3:0]  bytes_corrected_inc,
  output logic        bytes_corrected_valid,
  output logic        draining
);

  localparam int CHIEN_LATENCY = 7;   // rsd_chien, ch_step to ch_err_valid
  localparam int READ_LATENCY = 4;    // rsd_buffers, rd_en to rd_valid
  localparam int READ_DELAY = CHIEN_LATENCY - READ_LATENCY;
  localparam int COLUMN_CYCLES = 5;   // at most one ch_step in any five cycles
  localparam int FREE_LAG = 2;        // of_free counts a write at most this late
  localparam logic [7:0] LAST_COLUMN = 8'd254;

  // ISSUE
  // A column is in flight from its ch_step until of_free has counted its
  // write. A step is only issued when every column in flight, and the new
  // one, has a free entry waiting. ch_start comes with the step of column 0.
  logic [7:0] step_count;
  logic [2:0] step_wait;
  logic [3:0] in_flight;
  logic       steps_left;
  logic       room;
  logic       paced;
  logic       start_drain;
  logic       issue;
  logic       retire;

  assign steps_left = step_count <= LAST_COLUMN;
  assign room = {1'b0, in_flight} < {1'b0, of_free};
  assign paced = (step_wait == '0) && room;
  assign start_drain = !draining && ch_ready && paced;
  assign issue = start_drain || (draining && steps_left && paced);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ch_start <= 1'b0;
      ch_step <= 1'b0;
      draining <= 1'b0;
      step_count <= '0;
      step_wait <= '0;
    end else begin
      ch_start <= start_drain;
      ch_step <= issue;
      if (start_drain) begin
        draining <= 1'b1;
      end else if (drain_done) begin
        draining <= 1'b0;
      end
      if (start_drain) begin
        step_count <= 8'd1;
      end else if (issue) begin
        step_count <= step_count + 8'd1;
      end
      if (issue) begin
        step_wait <= 3'(COLUMN_CYCLES - 1);
      end else if (step_wait != '0) begin
        step_wait <= step_wait - 3'd1;
      end
    end
  end

  // IN-FLIGHT COUNT
  logic [FREE_LAG-1:1] write_history;  // bit m: of_wr m cycles ago

  assign retire = write_history[FREE_LAG-1];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_history <= '0;
      in_flight <= '0;
    end else begin
      write_history[1] <= of_wr;
      for (int m = 2; m < FREE_LAG; m++) begin
        write_history[m] <= write_history[m - 1];
      end
      if (issue && !retire) begin
        in_flight <= in_flight + 4'd1;
      end else if (retire && !issue) begin
        in_flight <= in_flight - 4'd1;
      end
    end
  end

  // READ
  // The read trails the step so that rd_valid meets ch_err_valid.
  logic [READ_DELAY-1:1] step_history;  // bit m: ch_step m cycles ago

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step_history <= '0;
      rd_en <= 1'b0;
      rd_addr <= '0;
    end else begin
      step_history[1] <= ch_step;
      for (int m = 2; m < READ_DELAY; m++) begin
        step_history[m] <= step_history[m - 1];
      end
      rd_en <= step_history[READ_DELAY-1];
      if (start_drain) begin
        rd_addr <= '0;
      end else if (rd_en) begin
        rd_addr <= rd_addr + 8'd1;
      end
    end
  end

  // CORRECTION
  logic [7:0]  write_column;
  logic        last_written;
  logic        apply;
  logic [63:0] applied;
  logic [3:0]  applied_count;

  assign apply = ch_err_valid && !ch_uncorrectable;
  assign applied = apply ? ch_err : 64'd0;

  always_comb begin
    applied_count = '0;
    for (int l = 0; l < 8; l++) begin
      applied_count = applied_count + 4'(applied[8 * l +: 8] != 8'h00);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_column <= '0;
      last_written <= 1'b0;
      of_wr <= 1'b0;
      of_data <= '0;
      bytes_corrected_inc <= '0;
      bytes_corrected_valid <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      of_wr <= rd_valid;
      bytes_corrected_valid <= rd_valid;
      last_written <= rd_valid && (write_column == LAST_COLUMN);
      drain_done <= last_written;
      if (rd_valid) begin
        of_data <= {write_column == 8'd0, ch_uncorrectable, rd_data ^ applied};
        bytes_corrected_inc <= applied_count;
      end
      if (start_drain) begin
        write_column <= '0;
      end else if (rd_valid) begin
        write_column <= write_column + 8'd1;
      end
    end
  end

endmodule
