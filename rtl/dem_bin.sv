// Height check, CORDIC azimuth and range, sector and bin of a rover-frame point.
module dem_bin (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic [3:0]         in_tag,
  input  logic signed [20:0] in_x,
  input  logic signed [20:0] in_y,
  input  logic signed [20:0] in_z,
  output logic [3:0]         out_tag,
  output logic [5:0]         out_sector,
  output logic [4:0]         out_bin,
  output logic signed [11:0] out_height
);

  localparam int ITERATIONS = 10;
  localparam logic signed [19:0] ANGLE [ITERATIONS] = '{
    20'sd8192, 20'sd4836, 20'sd2555, 20'sd1297, 20'sd651,
    20'sd326,  20'sd163,  20'sd81,   20'sd41,   20'sd20
  };
  localparam logic [15:0] RANGE_SCALE = 16'd39797;  // 2^16 over the CORDIC gain

  typedef struct packed {
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic signed [19:0] angle;
  } vector_t;

  function automatic vector_t rotate_step(vector_t value, int step);
    vector_t result;
    if (value.y >= 0) begin
      result.x     = value.x + (value.y >>> step);
      result.y     = value.y - (value.x >>> step);
      result.angle = value.angle + ANGLE[step];
    end else begin
      result.x     = value.x - (value.y >>> step);
      result.y     = value.y + (value.x >>> step);
      result.angle = value.angle - ANGLE[step];
    end
    return result;
  endfunction

  // STAGE CLOCK GATES
  // The CORDIC stages load only with a point and hold otherwise. The last
  // two stages stay on the free-running clock, as the ungated registers
  // beside the first lane.
  logic [3:0] tag_1;
  logic [3:0] tag_2;
  logic [3:0] tag_3;
  logic [3:0] tag_4;
  logic [2:0] stage_point;
  logic [2:0] stage_clk;

  assign stage_point = {tag_2[0], tag_1[0], in_tag[0]};

  for (genvar stage = 0; stage < 3; stage++) begin : g_stage_gate
    dem_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_point[stage]),
      .test_enable (test_mode),
      .gated_clk   (stage_clk[stage])
    );
  end

  // STAGE 1: DROP CHECKS, ITERATIONS 0 TO 2
  logic signed [18:0] height_full;
  logic               height_drop;
  logic               window_drop;
  vector_t            start;
  vector_t            chain_1 [4];

  assign height_full = in_z[20:2];
  assign height_drop = height_full < -19'sd2048 || height_full > 19'sd2047;
  assign window_drop = in_x <= 21'sd0 || in_x >= 21'sd8192 || in_y >= 21'sd8192 || in_y <= -21'sd8192;

  // Only bits 15:0 enter the CORDIC. That is exact for every point that the window keeps.
  assign start.x     = {in_x[15:0], 4'd0};
  assign start.y     = {in_y[15:0], 4'd0};
  assign start.angle = 20'sd0;

  always_comb begin
    chain_1[0] = start;
    for (int i = 0; i < 3; i++) begin
      chain_1[i + 1] = rotate_step(chain_1[i], i);
    end
  end

  logic               drop_1;
  logic signed [11:0] height_1;
  vector_t            vector_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_1 <= 4'd0;
    end else begin
      tag_1 <= in_tag;
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    drop_1   <= height_drop || window_drop;
    height_1 <= height_full[11:0];
    vector_1 <= chain_1[3];
  end

  // STAGE 2: ITERATIONS 3 TO 5
  vector_t chain_2 [4];

  always_comb begin
    chain_2[0] = vector_1;
    for (int i = 0; i < 3; i++) begin
      chain_2[i + 1] = rotate_step(chain_2[i], i + 3);
    end
  end

  logic               drop_2;
  logic signed [11:0] height_2;
  vector_t            vector_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_2 <= 4'd0;
    end else begin
      tag_2 <= tag_1;
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    drop_2   <= drop_1;
    height_2 <= height_1;
    vector_2 <= chain_2[3];
  end

  // STAGE 3: ITERATIONS 6 TO 8
  vector_t chain_3 [4];

  always_comb begin
    chain_3[0] = vector_2;
    for (int i = 0; i < 3; i++) begin
      chain_3[i + 1] = rotate_step(chain_3[i], i + 6);
    end
  end

  logic               drop_3;
  logic signed [11:0] height_3;
  vector_t            vector_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_3 <= 4'd0;
    end else begin
      tag_3 <= tag_2;
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    drop_3   <= drop_2;
    height_3 <= height_2;
    vector_3 <= chain_3[3];
  end

  // STAGE 4: ITERATION 9, SECTOR
  vector_t            vector_final;
  logic signed [10:0] sector_full;

  assign vector_final = rotate_step(vector_3, 9);

  // Adding a quarter turn before the shift is the same as adding 32 after it.
  assign sector_full = vector_final.angle[19:9] + 11'sd32;

  logic               drop_4;
  logic signed [11:0] height_4;
  logic [18:0]        magnitude_4;
  logic [5:0]         sector_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_4 <= 4'd0;
    end else begin
      tag_4 <= tag_3;
    end
  end

  always_ff @(posedge clk) begin
    drop_4      <= drop_3;
    height_4    <= height_3;
    magnitude_4 <= vector_final.x[18:0];
    if (sector_full < 0) begin
      sector_4 <= 6'd0;
    end else if (sector_full > 11'sd63) begin
      sector_4 <= 6'd63;
    end else begin
      sector_4 <= sector_full[5:0];
    end
  end

  // STAGE 5: RANGE AND BIN
  logic [34:0] range_product;
  logic        range_drop;

  assign range_product = magnitude_4 * RANGE_SCALE;
  assign range_drop    = range_product[34:33] != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_tag <= 4'd0;
    end else begin
      out_tag <= {tag_4[3:1], tag_4[0] && !drop_4 && !range_drop};
    end
  end

  always_ff @(posedge clk) begin
    out_sector <= sector_4;
    out_bin    <= range_product[32:28];
    out_height <= height_4;
  end

endmodule
