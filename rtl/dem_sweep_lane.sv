// Sweep lane that labels and fills the cells of one bank, sector by sector.
module dem_sweep_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [11:0] sweep_height,
  input  logic        [11:0] sweep_tilt,
  input  logic        [7:0]  sweep_threshold,
  input  logic        [31:0] rd_data,
  output logic               rd_en,
  output logic        [8:0]  rd_addr,
  output logic               clr_en,
  output logic        [8:0]  clr_addr,
  output logic               busy,
  output logic               cell_valid,
  output logic        [14:0] cell_data,
  output logic               cell_first,
  output logic               cell_last
);

  localparam int DEPTH = 8;               // window stages, one per bin of the longest gap
  localparam int SLOPE_SHIFT = 19;
  localparam logic [4:0] LAST_BIN = 5'd31;
  localparam int LONGEST_WEIGHT = 7282;   // round(65536 / 9)

  // ceil(2^31 / (2b + 1)) for bin b
  localparam logic [31:0] SLOPE_RECIPROCAL [32] = '{
    32'd2147483648, 32'd715827883, 32'd429496730, 32'd306783379,
    32'd238609295,  32'd195225787, 32'd165191050, 32'd143165577,
    32'd126322568,  32'd113025456, 32'd102261127, 32'd93368855,
    32'd85899346,   32'd79536432,  32'd74051161,  32'd69273667,
    32'd65075263,   32'd61356676,  32'd58040099,  32'd55063684,
    32'd52377650,   32'd49941481,  32'd47721859,  32'd45691142,
    32'd43826197,   32'd42107523,  32'd40518560,  32'd39045158,
    32'd37675152,   32'd36398028,  32'd35204650,  32'd34087043
  };

  // Weight of the cell that lies offset bins before the closing cell of a
  // gap of span bins: (span - offset) * round(65536 / span).
  function automatic logic [15:0] gap_weight(input logic [3:0] span, input int offset);
    int reciprocal;
    case (span)
      4'd2:    reciprocal = 32768;
      4'd3:    reciprocal = 21845;
      4'd4:    reciprocal = 16384;
      4'd5:    reciprocal = 13107;
      4'd6:    reciprocal = 10923;
      4'd7:    reciprocal = 9362;
      4'd8:    reciprocal = 8192;
      4'd9:    reciprocal = 7282;
      default: reciprocal = 0;
    endcase
    if (int'(span) > offset) begin
      gap_weight = 16'((int'(span) - offset) * reciprocal);
    end else begin
      gap_weight = 16'd0;
    end
  endfunction

  // ADDRESS WALK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en   <= 1'b0;
      rd_addr <= 9'd0;
    end else if (start) begin
      rd_en   <= 1'b1;
      rd_addr <= 9'd0;
    end else if (rd_en) begin
      rd_en   <= rd_addr != 9'd511;
      rd_addr <= rd_addr + 9'd1;
    end
  end

  // READ RETURN AND CLEAR
  logic       read_valid;
  logic [8:0] read_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_addr  <= 9'd0;
      clr_en     <= 1'b0;
      clr_addr   <= 9'd0;
    end else begin
      read_valid <= rd_en;
      read_addr  <= rd_addr;
      clr_en     <= read_valid;
      clr_addr   <= read_addr;
    end
  end

  // ENTRY
  logic signed [11:0] word_max;
  logic signed [11:0] word_min;
  logic        [7:0]  word_count;
  logic        [4:0]  entry_bin;
  logic               entry_observed;
  logic signed [12:0] entry_spread;
  logic               entry_step;

  assign word_max       = rd_data[11:0];
  assign word_min       = rd_data[23:12];
  assign word_count     = rd_data[31:24];
  assign entry_bin      = clr_addr[4:0];
  assign entry_observed = clr_en && word_count >= sweep_threshold;
  assign entry_spread   = 13'(word_max) - 13'(word_min);

  // GAP TRACKER
  // span counts the bins from the last observed cell of the sector and
  // saturates at 10, one past the longest gap that can be filled.
  logic               previous_valid;
  logic signed [11:0] previous_height;
  logic        [3:0]  gap_span;
  logic        [15:0] gap_bound;          // tilt limit times span
  logic signed [12:0] gap_difference;
  logic        [12:0] gap_magnitude;
  logic               gap_close;
  logic               gap_tilt_ok;
  logic               gap_longest;

  assign gap_difference = 13'(word_max) - 13'(previous_height);
  assign gap_magnitude  = gap_difference[12] ? -gap_difference : gap_difference;
  assign gap_tilt_ok    = {3'd0, gap_magnitude} <= gap_bound;
  assign gap_close      = entry_observed && previous_valid && gap_span >= 4'd2 && gap_span <= 4'd9;
  assign gap_longest    = previous_valid && gap_span == 4'd9;

  // STEP FLAG
  // The spread rule, or an observed cell that closes a gap of 2 to 9 bins
  // with a height difference over the tilt limit times the span (release
  // 2.0). Registered with the cell as it enters the window.
  assign entry_step     = entry_observed && entry_spread > $signed({1'b0, sweep_tilt})
                          || gap_close && !gap_tilt_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      gap_span       <= 4'd0;
    end else if (clr_en) begin
      if (entry_bin == LAST_BIN) begin
        previous_valid <= 1'b0;
      end else if (entry_observed) begin
        previous_valid <= 1'b1;
        gap_span       <= 4'd1;
      end else if (gap_span != 4'd10) begin
        gap_span       <= gap_span + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clr_en) begin
      if (entry_observed) begin
        previous_height <= word_max;
        gap_bound       <= {4'd0, sweep_tilt};
      end else begin
        gap_bound       <= gap_bound + {4'd0, sweep_tilt};
      end
    end
  end

  // WINDOW
  logic               window_valid    [1:DEPTH];
  logic               window_observed [1:DEPTH];
  logic               window_step     [1:DEPTH];
  logic               window_first    [1:DEPTH];
  logic               window_last     [1:DEPTH];
  logic signed [11:0] window_height   [1:DEPTH];
  logic        [4:0]  window_bin      [1:DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= DEPTH; stage++) begin
        window_valid[stage]    <= 1'b0;
        window_observed[stage] <= 1'b0;
        window_step[stage]     <= 1'b0;
        window_first[stage]    <= 1'b0;
        window_last[stage]     <= 1'b0;
      end
    end else begin
      window_valid[1]    <= clr_en;
      window_observed[1] <= entry_observed;
      window_step[1]     <= entry_step;
      window_first[1]    <= clr_en && clr_addr == 9'd0;
      window_last[1]     <= clr_en && clr_addr == 9'd511;
      for (int stage = 2; stage <= DEPTH; stage++) begin
        window_valid[stage]    <= window_valid[stage - 1];
        window_observed[stage] <= window_observed[stage - 1];
        window_step[stage]     <= window_step[stage - 1];
        window_first[stage]    <= window_first[stage - 1];
        window_last[stage]     <= window_last[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    window_height[1] <= word_max;
    window_bin[1]    <= entry_bin;
    for (int stage = 2; stage <= DEPTH; stage++) begin
      window_height[stage] <= window_height[stage - 1];
      window_bin[stage]    <= window_bin[stage - 1];
    end
  end

  // GAP FILL MARKS
  // When an observed cell closes a gap, every gap cell still in the window
  // takes the height difference and its own weight. A cell in stage m lies
  // m bins before the closing cell.
  logic               fill_mark       [2:DEPTH];
  logic signed [12:0] fill_difference [2:DEPTH];
  logic        [15:0] fill_weight     [2:DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 2; stage <= DEPTH; stage++) begin
        fill_mark[stage] <= 1'b0;
      end
    end else begin
      for (int stage = 2; stage <= DEPTH; stage++) begin
        if (gap_close && gap_span > 4'(stage - 1)) begin
          fill_mark[stage] <= gap_tilt_ok;
        end else if (stage == 2) begin
          fill_mark[stage] <= 1'b0;
        end else begin
          fill_mark[stage] <= fill_mark[stage - 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 2; stage <= DEPTH; stage++) begin
      if (gap_close && gap_span > 4'(stage - 1)) begin
        fill_difference[stage] <= gap_difference;
        fill_weight[stage]     <= gap_weight(gap_span, stage - 1);
      end else if (stage > 2) begin
        fill_difference[stage] <= fill_difference[stage - 1];
        fill_weight[stage]     <= fill_weight[stage - 1];
      end
    end
  end

  // SLOPE KEY
  // Three stages beside the window: the difference and its magnitude, the
  // two halves of the reciprocal product, then their sum with the sign.
  // The upper half lands 16 bits up with nothing below it, so only the top
  // 12 bits of the lower product are kept.
  logic signed [12:0] slope_difference [6:DEPTH];
  logic        [11:0] slope_magnitude;
  logic        [27:0] upper_product;
  logic        [11:0] lower_product;
  logic signed [25:0] slope_key;
  logic signed [12:0] height_difference;
  logic        [31:0] slope_reciprocal;
  logic        [27:0] lower_full;
  logic        [28:0] key_sum;
  logic        [23:0] key_magnitude;

  assign height_difference = 13'(window_height[5]) - 13'(sweep_height);
  assign slope_reciprocal  = SLOPE_RECIPROCAL[window_bin[6]];
  assign lower_full        = slope_magnitude * slope_reciprocal[15:0];
  assign key_sum           = {1'b0, upper_product} + {17'd0, lower_product};
  assign key_magnitude     = key_sum[SLOPE_SHIFT - 16 +: 24];

  always_ff @(posedge clk) begin
    slope_difference[6] <= height_difference;
    slope_magnitude     <= 12'(height_difference[12] ? -height_difference : height_difference);
    slope_difference[7] <= slope_difference[6];
    upper_product       <= slope_magnitude * slope_reciprocal[31:16];
    lower_product       <= lower_full[27:16];
    slope_difference[8] <= slope_difference[7];
    slope_key           <= slope_difference[7][12] ? -$signed({2'b00, key_magnitude}) : $signed({2'b00, key_magnitude});
  end

  // LINE OF SIGHT LOOP
  // The steepest observed cell of the sector so far, and the lowest of the
  // others. Both empty after the sector's last bin.
  logic               steep_valid;
  logic signed [25:0] steep_key;
  logic signed [11:0] steep_height;
  logic signed [12:0] steep_difference;
  logic        [4:0]  steep_bin;
  logic               lowest_valid;
  logic signed [11:0] lowest_height;
  logic signed [12:0] lowest_difference;
  logic               loop_cell;
  logic               loop_steeper;
  logic               steep_below_lowest;
  logic               cell_below_lowest;

  assign loop_cell          = window_valid[DEPTH] && window_observed[DEPTH] && window_bin[DEPTH] != LAST_BIN;
  assign loop_steeper       = !steep_valid || slope_key > steep_key;
  assign steep_below_lowest = !lowest_valid || steep_height < lowest_height;
  assign cell_below_lowest  = !lowest_valid || window_height[DEPTH] < lowest_height;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steep_valid  <= 1'b0;
      lowest_valid <= 1'b0;
    end else if (window_valid[DEPTH] && window_bin[DEPTH] == LAST_BIN) begin
      steep_valid  <= 1'b0;
      lowest_valid <= 1'b0;
    end else if (loop_cell) begin
      steep_valid  <= 1'b1;
      lowest_valid <= lowest_valid || steep_valid || !loop_steeper;
    end
  end

  always_ff @(posedge clk) begin
    if (loop_cell) begin
      if (loop_steeper) begin
        steep_key        <= slope_key;
        steep_height     <= window_height[DEPTH];
        steep_difference <= slope_difference[DEPTH];
        steep_bin        <= window_bin[DEPTH];
        if (steep_valid && steep_below_lowest) begin
          lowest_height     <= steep_height;
          lowest_difference <= steep_difference;
        end
      end else if (cell_below_lowest) begin
        lowest_height     <= window_height[DEPTH];
        lowest_difference <= slope_difference[DEPTH];
      end
    end
  end

  // OCCLUSION TEST
  // Exact cross product of the sight line over the steepest cell against
  // the reference height, both in half-bin distances.
  logic signed [12:0] reference_difference;
  logic signed [19:0] sight_product;
  logic signed [19:0] reference_product;
  logic               occluded;

  assign reference_difference = lowest_valid ? lowest_difference : -13'(sweep_height);
  assign sight_product        = 20'(steep_difference) * $signed({2'b00, window_bin[DEPTH], 1'b1});
  assign reference_product    = 20'(reference_difference) * $signed({2'b00, steep_bin, 1'b1});
  assign occluded             = window_valid[DEPTH] && steep_valid && sight_product > reference_product;

  // FILL PRODUCT
  logic signed [11:0] anchor_height;      // last observed height leaving the window
  logic signed [27:0] fill_product;

  assign fill_product = 28'(fill_difference[DEPTH]) * $signed({1'b0, fill_weight[DEPTH]});

  always_ff @(posedge clk) begin
    if (window_valid[DEPTH] && window_observed[DEPTH]) begin
      anchor_height <= window_height[DEPTH];
    end
  end

  // DECISION
  logic               decide_valid;
  logic               decide_observed;
  logic               decide_step;
  logic               decide_fill;
  logic               decide_longest;
  logic               decide_occluded;
  logic               decide_first;
  logic               decide_last;
  logic signed [11:0] decide_height;
  logic signed [11:0] decide_anchor;
  logic signed [11:0] decide_reference;
  logic        [12:0] decide_offset;     // fill product bits 27:15
  logic signed [12:0] decide_difference;
  logic signed [11:0] fill_height;
  logic        [27:0] longest_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid    <= 1'b0;
      decide_observed <= 1'b0;
      decide_step     <= 1'b0;
      decide_fill     <= 1'b0;
      decide_longest  <= 1'b0;
      decide_occluded <= 1'b0;
      decide_first    <= 1'b0;
      decide_last     <= 1'b0;
    end else begin
      decide_valid    <= window_valid[DEPTH];
      decide_observed <= window_observed[DEPTH];
      decide_step     <= window_step[DEPTH];
      decide_fill     <= fill_mark[DEPTH];
      decide_longest  <= gap_longest && gap_close && gap_tilt_ok;
      decide_occluded <= occluded;
      decide_first    <= window_first[DEPTH];
      decide_last     <= window_last[DEPTH];
    end
  end

  always_ff @(posedge clk) begin
    decide_height    <= window_height[DEPTH];
    decide_anchor    <= anchor_height;
    decide_reference <= lowest_valid ? lowest_height : 12'sd0;
    decide_offset    <= fill_product[27:15];
    decide_difference <= gap_difference;
  end

  // FILL HEIGHT
  // Rounding half up: the product over 2^16 plus its bit 15.
  assign fill_height = decide_anchor + decide_offset[12:1] + {11'd0, decide_offset[0]};

  // A gap of 9 bins closes when its first cell has already left the window,
  // so that cell multiplies the new difference here, by a constant weight.
  assign longest_sum = {decide_anchor, 16'h8000} + 28'(decide_difference) * 28'(LONGEST_WEIGHT);

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
      cell_first <= 1'b0;
      cell_last  <= 1'b0;
      cell_data  <= 15'd0;
    end else begin
      cell_valid <= decide_valid;
      cell_first <= decide_first;
      cell_last  <= decide_last;
      if (decide_observed) begin
        cell_data <= {decide_step, 2'd1, decide_height};
      end else if (decide_longest) begin
        cell_data <= {1'b0, 2'd2, longest_sum[27:16]};
      end else if (decide_fill) begin
        cell_data <= {1'b0, 2'd2, fill_height};
      end else if (decide_occluded) begin
        cell_data <= {1'b0, 2'd3, decide_reference};
      end else begin
        cell_data <= 15'd0;
      end
    end
  end

  // BUSY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (cell_valid && cell_last) begin
      busy <= 1'b0;
    end
  end

  // A new sweep may start only once the previous one has left the lane.
  start_when_idle : assert property (@(posedge clk) disable iff (!rst_n) start |-> !busy || (cell_valid && cell_last));

endmodule
