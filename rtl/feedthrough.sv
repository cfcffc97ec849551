// Two-station pipeline for the L2 cache fill bus crossing the block.
module feedthrough (
  input  logic         clk,
  input  logic         rst,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_ecc,
  input  logic [11:0]  in_ctrl,
  output logic [255:0] out_data,
  output logic [31:0]  out_ecc,
  output logic [11:0]  out_ctrl
);

  // NORTH STATION
  logic [255:0] station1_data;
  logic [31:0]  station1_ecc;
  logic [11:0]  station1_ctrl;

  always_ff @(posedge clk) begin
    station1_data <= in_data;
    station1_ecc <= in_ecc;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      station1_ctrl <= '0;
    end else begin
      station1_ctrl <= in_ctrl;
    end
  end

  // SOUTH STATION
  logic [255:0] station2_data;
  logic [31:0]  station2_ecc;
  logic [11:0]  station2_ctrl;

  always_ff @(posedge clk) begin
    station2_data <= station1_data;
    station2_ecc <= station1_ecc;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      station2_ctrl <= '0;
    end else begin
      station2_ctrl <= station1_ctrl;
    end
  end

  // OUTPUTS
  // The control bits are also masked by reset so that they are already zero in
  // the first cycle of reset, before the station registers have cleared.
  assign out_data = station2_data;
  assign out_ecc = station2_ecc;
  assign out_ctrl = station2_ctrl & {12{~rst}};

endmodule
