// drain_pair.sv with only the outputs that no data reaches: the handshake,
// the read and write strobes and addresses, the drain state, and the two
// flags that of_data carries beside the corrected bytes. The corrected
// bytes and their count (of_data[63:0], bytes_corrected_inc) are left out,
// which keeps the search's coefficient words out of the proof.
module drain_control (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        ho_valid_in,
  input  logic [4:0]  ho_index_in,
  input  logic        ho_last_in,
  input  logic        ho_uncorrectable_in,
  input  logic        rd_valid_in,
  input  logic [3:0]  of_free_in,
  output logic        set_free,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  output logic        of_wr,
  output logic [1:0]  of_flags,
  output logic        drain_done,
  output logic        bytes_corrected_valid,
  output logic        draining
);

  logic [65:0] of_data;
  logic [3:0]  bytes_corrected_inc;

  drain_pair u_pair (
    .clk                   (clk),
    .reset_n               (reset_n),
    .ho_valid_in           (ho_valid_in),
    .ho_index_in           (ho_index_in),
    .ho_data_in            (64'd0),
    .ho_last_in            (ho_last_in),
    .ho_uncorrectable_in   (ho_uncorrectable_in),
    .rd_valid_in           (rd_valid_in),
    .rd_data_in            (64'd0),
    .of_free_in            (of_free_in),
    .set_free              (set_free),
    .rd_en                 (rd_en),
    .rd_addr               (rd_addr),
    .of_wr                 (of_wr),
    .of_data               (of_data),
    .drain_done            (drain_done),
    .bytes_corrected_inc   (bytes_corrected_inc),
    .bytes_corrected_valid (bytes_corrected_valid),
    .draining              (draining)
  );

  assign of_flags = of_data[65:64];

endmodule
