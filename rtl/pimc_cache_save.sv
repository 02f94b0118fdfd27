// Save sequencer that copies the engine's P and weights into the snapshot macros.
module pimc_cache_save
  import pimc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         abort,
  input  logic [2:0]   start_entry,
  input  logic         save_w_valid,
  input  logic [3:0]   save_w_index,
  input  logic [63:0]  save_w_data,
  input  logic         save_p_valid,
  input  logic [63:0]  save_p_data,
  output logic         active,
  output logic         complete,
  output logic [2:0]   entry,
  output logic         write_req,
  output logic [1:0]   write_macro,
  output logic         write_bank,
  output logic [6:0]   write_word,
  output logic [127:0] write_data,
  output logic         weight_write_req,
  output logic [6:0]   weight_write_addr,
  output logic [63:0]  weight_write_data
);

  // The P stream carries every entry in word order from entry 0, so its position is counted here.
  logic [7:0] p_count;

  always_ff @(posedge clk) begin
    if (start)
      p_count <= 8'd0;
    else if (active & save_p_valid)
      p_count <= p_count + 8'd1;
  end

  // Even P entries wait here for their odd neighbour, which completes the snapshot word.
  logic [63:0] even_entry;

  always_ff @(posedge clk) begin
    if (save_p_valid & ~p_count[0])
      even_entry <= save_p_data;
  end

  always_ff @(posedge clk) begin
    if (start)
      entry <= start_entry;
  end

  // WRITES
  assign write_req = active & save_p_valid & p_count[0];
  assign write_macro = entry[2:1];
  assign write_bank = entry[0];
  assign write_word = p_count[7:1];
  assign write_data = {save_p_data, even_entry};

  assign weight_write_req = active & save_w_valid;
  assign weight_write_addr = {entry, save_w_index};
  assign weight_write_data = save_w_data;

  // COMPLETION
  assign complete = write_req & (p_count == 8'(P_ENTRIES - 1)) & ~abort;

  always_ff @(posedge clk) begin
    if (rst)
      active <= 1'b0;
    else if (start)
      active <= 1'b1;
    else if (abort | complete)
      active <= 1'b0;
  end

endmodule
