// West input register and beat decode.
module dem_ingress (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pt_valid,
  input  logic [51:0]        pt_data,
  output logic               in_valid,
  output logic               in_cfg,
  output logic               in_sof,
  output logic               in_eof,
  output logic               in_rv,
  output logic signed [15:0] in_x,
  output logic signed [15:0] in_y,
  output logic signed [15:0] in_z,
  output logic [7:0]         in_index,
  output logic [31:0]        in_value
);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_cfg   <= 1'b0;
      in_sof   <= 1'b0;
      in_eof   <= 1'b0;
      in_rv    <= 1'b0;
    end else begin
      in_valid <= pt_valid;
      in_cfg   <= pt_data[50];
      in_sof   <= pt_data[48];
      in_eof   <= pt_data[49];
      in_rv    <= pt_data[51];
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    in_x <= pt_data[15:0];
    in_y <= pt_data[31:16];
    in_z <= pt_data[47:32];
  end

  // Configuration words share the point fields' flops.
  assign in_index = in_z[15:8];
  assign in_value = {in_y, in_x};

endmodule
