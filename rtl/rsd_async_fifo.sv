// Dual-clock FIFO of eight entries with Gray-coded pointers.
module rsd_async_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             write_clk,
  input  logic             write_reset_n,
  input  logic             write_en,
  input  logic [WIDTH-1:0] write_data,
  output logic [3:0]       write_free,
  input  logic             read_clk,
  input  logic             read_reset_n,
  input  logic             read_en,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty,
  output logic [3:0]       read_count,
  input  logic             test_mode       // read by the assertions alone
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray;
  logic [3:0] write_gray_synced;
  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [3:0] read_gray;
  logic [3:0] read_gray_synced;
  logic       read_pop;

  // WRITE SIDE
  assign write_binary_next = write_binary + 4'(write_en);

  always_ff @(posedge write_clk) begin
    if (write_en) begin
      storage[write_binary[2:0]] <= write_data;
    end
  end

  // Free entries are counted against the synchronized read pointer, which
  // lags the real one, so the figure can only be low.
  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_binary <= '0;
      write_gray <= '0;
      write_free <= 4'(DEPTH);
    end else begin
      write_binary <= write_binary_next;
      write_gray <= to_gray(write_binary_next);
      write_free <= 4'(DEPTH) - (write_binary_next - to_binary(read_gray_synced));
    end
  end

  rsd_sync #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk     (write_clk),
    .reset_n (write_reset_n),
    .d       (read_gray),
    .q       (read_gray_synced)
  );

  // READ SIDE
  assign read_empty = (read_gray == write_gray_synced);
  assign read_pop = read_en & ~read_empty;
  assign read_binary_next = read_binary + 4'(read_pop);
  assign read_data = storage[read_binary[2:0]];

  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_binary <= '0;
      read_gray <= '0;
      read_count <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= to_gray(read_binary_next);
      read_count <= to_binary(write_gray_synced) - read_binary_next;
    end
  end

  rsd_sync #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk     (read_clk),
    .reset_n (read_reset_n),
    .d       (write_gray),
    .q       (write_gray_synced)
  );

  // ASSERTIONS
  // They check functional rules, which hold from a reset in functional mode
  // on. In test mode core_clk clocks both domains and scan shift replaces
  // the state, so each check rests from the rise of test_mode until the
  // next reset of its domain. Neither the checks nor their flag are built.
`ifndef SYNTHESIS
  logic write_checks_rest = 1'b0;

  always @(posedge test_mode or negedge write_reset_n) begin
    write_checks_rest <= write_reset_n;
  end

  always @(posedge write_clk) begin
    if (write_reset_n && !test_mode && !write_checks_rest) begin
      no_overflow: assert (!(write_en && write_free == 4'd0));
    end
  end
`endif

endmodule
