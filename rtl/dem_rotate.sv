// Rotation and translation of a camera point into the rover frame.
module dem_rotate (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic [3:0]               in_tag,
  input  logic signed [15:0]       in_x,
  input  logic signed [15:0]       in_y,
  input  logic signed [15:0]       in_z,
  input  logic signed [8:0][15:0]  pose_rot,
  input  logic signed [2:0][15:0]  pose_trans,
  output logic [3:0]               out_tag,
  output logic signed [20:0]       out_x,
  output logic signed [20:0]       out_y,
  output logic signed [20:0]       out_z
);

  localparam logic signed [33:0] HALF = 34'sd8192;

  logic signed [15:0] point [3];
  logic signed [15:0] rotation [9];
  logic [3:0]         tag_1;
  logic [3:0]         tag_2;

  assign point[0] = in_x;
  assign point[1] = in_y;
  assign point[2] = in_z;

  for (genvar i = 0; i < 9; i++) begin : g_rotation
    assign rotation[i] = pose_rot[i];
  end

  // STAGE CLOCK GATES
  // Each stage's data loads only with a point, and holds on idle cycles,
  // configuration words and tags without a point.
  logic [2:0] stage_point;
  logic [2:0] stage_clk;

  assign stage_point[0] = in_tag[0];
  assign stage_point[1] = tag_1[0];
  assign stage_point[2] = tag_2[0];

  for (genvar stage = 0; stage < 3; stage++) begin : g_stage_gate
    dem_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_point[stage]),
      .test_enable (test_mode),
      .gated_clk   (stage_clk[stage])
    );
  end

  // STAGE 1: PRODUCTS
  logic signed [31:0] product_1 [9];
  logic [2:0][15:0]   translation_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_1 <= 4'd0;
    end else begin
      tag_1 <= in_tag;
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    for (int row = 0; row < 3; row++) begin
      for (int col = 0; col < 3; col++) begin
        product_1[3 * row + col] <= rotation[3 * row + col] * point[col];
      end
    end
    translation_1 <= pose_trans;
  end

  // STAGE 2: ROW SUMS AND ROUNDING
  logic signed [18:0] rounded_2 [3];
  logic [2:0][15:0]   translation_2;
  logic signed [33:0] term [9];
  logic signed [33:0] row_sum [3];

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      term[i] = {{2{product_1[i][31]}}, product_1[i]};
    end
    for (int row = 0; row < 3; row++) begin
      row_sum[row] = term[3 * row] + term[3 * row + 1] + term[3 * row + 2] + HALF;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_2 <= 4'd0;
    end else begin
      tag_2 <= tag_1;
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    for (int row = 0; row < 3; row++) begin
      rounded_2[row] <= row_sum[row][32:14];
    end
    translation_2 <= translation_1;
  end

  // STAGE 3: TRANSLATION
  logic signed [20:0] rover [3];

  for (genvar i = 0; i < 3; i++) begin : g_translation
    assign rover[i] = {{2{rounded_2[i][18]}}, rounded_2[i]} + {{5{translation_2[i][15]}}, translation_2[i]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_tag <= 4'd0;
    end else begin
      out_tag <= tag_2;
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    out_x <= rover[0];
    out_y <= rover[1];
    out_z <= rover[2];
  end

endmodule
