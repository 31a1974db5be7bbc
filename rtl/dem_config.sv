// Shadow and active configuration registers with the word check.
module dem_config (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     cfg_write,
  input  logic [7:0]               cfg_index,
  input  logic [31:0]              cfg_value,
  input  logic                     cfg_framing,
  input  logic                     frame_start,
  output logic signed [8:0][15:0]  pose_rot,
  output logic signed [2:0][15:0]  pose_trans,
  output logic signed [11:0]       sweep_height,
  output logic [11:0]              sweep_tilt,
  output logic [7:0]               sweep_threshold,
  output logic                     cfg_error
);

  localparam logic [7:0]  INDEX_HEIGHT    = 8'h0C;
  localparam logic [7:0]  INDEX_TILT      = 8'h0D;
  localparam logic [7:0]  INDEX_THRESHOLD = 8'h0E;
  localparam logic [15:0] ONE             = 16'h4000;  // 1.0 in Q2.14

  logic [8:0][15:0] shadow_rot;
  logic [2:0][15:0] shadow_trans;
  logic [11:0]      shadow_height;
  logic [11:0]      shadow_tilt;
  logic [7:0]       shadow_threshold;
  logic [8:0][15:0] active_rot;
  logic [2:0][15:0] active_trans;

  // WORD CHECK
  logic pose_word;
  logic value_legal;
  logic cfg_accept;

  assign pose_word = cfg_index < INDEX_HEIGHT;

  always_comb begin
    if (pose_word) begin
      value_legal = cfg_value[31:16] == {16{cfg_value[15]}};
    end else if (cfg_index == INDEX_HEIGHT) begin
      value_legal = cfg_value[31:12] == {20{cfg_value[11]}};
    end else if (cfg_index == INDEX_TILT) begin
      value_legal = cfg_value[31:12] == 20'd0;
    end else if (cfg_index == INDEX_THRESHOLD) begin
      value_legal = cfg_value[31:8] == 24'd0 && cfg_value[7:0] != 8'd0;
    end else begin
      value_legal = 1'b0;
    end
  end

  assign cfg_error  = cfg_write && (!value_legal || cfg_framing);
  assign cfg_accept = cfg_write && value_legal && !cfg_framing;

  // CLOCK GATES
  // Both groups load their reset values in every cycle of the local reset,
  // so each enable includes it.
  logic shadow_clk;
  logic active_clk;

  dem_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (cfg_write | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (shadow_clk)
  );

  dem_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (frame_start | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (active_clk)
  );

  // SHADOW SET
  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 9; i++) begin
        shadow_rot[i] <= (i % 4 == 0) ? ONE : 16'd0;
      end
      shadow_trans     <= '0;
      shadow_height    <= 12'd0;
      shadow_tilt      <= 12'd0;
      shadow_threshold <= 8'd1;
    end else if (cfg_accept) begin
      for (int i = 0; i < 9; i++) begin
        if (cfg_index == 8'(i)) begin
          shadow_rot[i] <= cfg_value[15:0];
        end
      end
      for (int i = 0; i < 3; i++) begin
        if (cfg_index == 8'(i + 9)) begin
          shadow_trans[i] <= cfg_value[15:0];
        end
      end
      if (cfg_index == INDEX_HEIGHT) begin
        shadow_height <= cfg_value[11:0];
      end
      if (cfg_index == INDEX_TILT) begin
        shadow_tilt <= cfg_value[11:0];
      end
      if (cfg_index == INDEX_THRESHOLD) begin
        shadow_threshold <= cfg_value[7:0];
      end
    end
  end

  // ACTIVE POSE
  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 9; i++) begin
        active_rot[i] <= (i % 4 == 0) ? ONE : 16'd0;
      end
      active_trans <= '0;
    end else begin
      active_rot   <= shadow_rot;
      active_trans <= shadow_trans;
    end
  end

  // A frame start's own point already uses the shadow values.
  assign pose_rot        = frame_start ? shadow_rot : active_rot;
  assign pose_trans      = frame_start ? shadow_trans : active_trans;
  assign sweep_height    = shadow_height;
  assign sweep_tilt      = shadow_tilt;
  assign sweep_threshold = shadow_threshold;

endmodule
