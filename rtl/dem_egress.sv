// East port register that packs the four lanes' cells into one map beat.
module dem_egress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       lane_valid,
  input  logic [3:0][14:0] lane_cell,
  input  logic             lane_first,
  input  logic             lane_last,
  output logic             map_valid,
  output logic [63:0]      map_data
);

  logic [1:0] map_count;

  // VALID AND MAP COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
      map_count <= 2'd0;
    end else begin
      map_valid <= lane_valid[0];
      if (lane_valid[0] && lane_last) begin
        map_count <= map_count + 2'd1;
      end
    end
  end

  // The beat is 0 between maps and in reset. It takes rst_n itself, since the
  // lanes it loads from enter reset a cycle later, from a local reset.
  always_ff @(posedge clk) begin
    if (rst_n && lane_valid[0]) begin
      map_data <= {map_count, lane_last, lane_first, lane_cell[3], lane_cell[2], lane_cell[1], lane_cell[0]};
    end else begin
      map_data <= 64'd0;
    end
  end

  // Lane 0 speaks for all four lanes, which run in lockstep.
  lanes_in_step : assert property (@(posedge clk) disable iff (!rst_n) lane_valid == {4{lane_valid[0]}});

endmodule
