// North status registers, with the error flags held until the map is out.
module dem_status (
  input  logic clk,
  input  logic rst_n,
  input  logic frame_done,
  input  logic overrun,
  input  logic cfg_error,
  output logic stat_frame_done,
  output logic stat_overrun,
  output logic stat_cfg_error
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_frame_done <= 1'b0;
      stat_overrun    <= 1'b0;
      stat_cfg_error  <= 1'b0;
    end else begin
      stat_frame_done <= frame_done;
      stat_overrun    <= overrun || (stat_overrun && !stat_frame_done);
      stat_cfg_error  <= cfg_error || (stat_cfg_error && !stat_frame_done);
    end
  end

endmodule
