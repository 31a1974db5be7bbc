// Grid accumulator: read-modify-write of one cell per point, with same-cell forwarding.
module dem_accum (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            in_tag,
  input  logic [5:0]            in_sector,
  input  logic [4:0]            in_bin,
  input  logic signed [11:0]    in_height,
  output logic                  rd_en,
  output logic                  rd_buf,
  output logic [1:0]            rd_bank,
  output logic [8:0]            rd_addr,
  input  logic [1:0][3:0][31:0] cap_data,
  output logic                  wr_en,
  output logic                  wr_buf,
  output logic [1:0]            wr_bank,
  output logic [8:0]            wr_addr,
  output logic [31:0]           wr_data,
  output logic                  acc_close,
  output logic                  acc_close_buf
);

  logic [11:0]        in_cell;   // {buffer, bank, address}
  logic [2:0]         in_match;  // bit d-1: same cell as the point d places ahead

  logic [3:0]         a0_tag;
  logic [11:0]        a0_cell;
  logic signed [11:0] a0_height;
  logic [2:0]         a0_match;

  logic [3:0]         a1_tag;
  logic [11:0]        a1_cell;
  logic signed [11:0] a1_height;
  logic [2:0]         a1_match;
  logic [2:0]         a1_forward;
  logic [7:0]         a1_capture;

  logic               a2_point;
  logic [11:0]        a2_cell;
  logic signed [11:0] a2_height;
  logic [2:0]         a2_forward;  // one-hot: A3, W1, W2
  logic [7:0]         a2_capture;  // one-hot: capture register {buffer, bank}

  logic [31:0]        w1_word;
  logic [31:0]        w2_word;

  logic [31:0]        old_word;
  logic [7:0]         old_count;
  logic signed [11:0] old_max;
  logic signed [11:0] old_min;
  logic [7:0]         new_count;
  logic signed [11:0] new_max;
  logic signed [11:0] new_min;

  // MATCH AGAINST POINTS AHEAD
  // The points now in A0, A1 and A2 will sit in A3, W1 and W2 when this one merges.
  // Their writes are not yet in the SRAM when this point would read it, so the read
  // is suppressed and the merge takes the newest of those words instead.
  assign in_cell = {in_tag[1], in_sector, in_bin};

  assign in_match[0] = in_tag[0] & a0_tag[0] & (in_cell == a0_cell);
  assign in_match[1] = in_tag[0] & a1_tag[0] & (in_cell == a1_cell);
  assign in_match[2] = in_tag[0] & a2_point & (in_cell == a2_cell);

  // A0: ADDRESS AND PORT 1 READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a0_tag   <= 4'd0;
      a0_match <= 3'd0;
      rd_en    <= 1'b0;
    end else begin
      a0_tag   <= in_tag;
      a0_match <= in_match;
      rd_en    <= in_tag[0] & ~|in_match;
    end
  end

  always_ff @(posedge clk) begin
    a0_cell   <= in_cell;
    a0_height <= in_height;
  end

  assign rd_buf  = a0_cell[11];
  assign rd_bank = a0_cell[10:9];
  assign rd_addr = a0_cell[8:0];

  // A1: SRAM REGISTERS THE READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_tag   <= 4'd0;
      a1_match <= 3'd0;
    end else begin
      a1_tag   <= a0_tag;
      a1_match <= a0_match;
    end
  end

  always_ff @(posedge clk) begin
    a1_cell   <= a0_cell;
    a1_height <= a0_height;
  end

  assign acc_close     = a1_tag[2];
  assign acc_close_buf = a1_tag[3];

  // MERGE SOURCE SELECT
  // The newest match wins. The selects are decoded here so that the merge cycle,
  // whose capture data crosses the macro field, only has an AND-OR in front of it.
  assign a1_forward[0] = a1_match[0];
  assign a1_forward[1] = ~a1_match[0] & a1_match[1];
  assign a1_forward[2] = ~a1_match[0] & ~a1_match[1] & a1_match[2];

  always_comb begin
    for (int source = 0; source < 8; source++) begin
      a1_capture[source] = a1_tag[0] & ~|a1_match & (a1_cell[11:9] == source[2:0]);
    end
  end

  // A2: CAPTURED WORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_point   <= 1'b0;
      a2_forward <= 3'd0;
      a2_capture <= 8'd0;
    end else begin
      a2_point   <= a1_tag[0];
      a2_forward <= a1_forward;
      a2_capture <= a1_capture;
    end
  end

  always_ff @(posedge clk) begin
    a2_cell   <= a1_cell;
    a2_height <= a1_height;
  end

  // MERGE SOURCE
  always_comb begin
    old_word = ({32{a2_forward[0]}} & wr_data)
             | ({32{a2_forward[1]}} & w1_word)
             | ({32{a2_forward[2]}} & w2_word);
    for (int source = 0; source < 8; source++) begin
      old_word = old_word | ({32{a2_capture[source]}} & cap_data[source / 4][source % 4]);
    end
  end

  assign old_count = old_word[31:24];
  assign old_min   = old_word[23:12];
  assign old_max   = old_word[11:0];

  // MERGE
  always_comb begin
    if (old_count == 8'd0) begin
      new_count = 8'd1;
      new_max   = a2_height;
      new_min   = a2_height;
    end else begin
      new_count = (old_count == 8'd255) ? 8'd255 : old_count + 8'd1;
      new_max   = (a2_height > old_max) ? a2_height : old_max;
      new_min   = (a2_height < old_min) ? a2_height : old_min;
    end
  end

  // A3: PORT 0 WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= a2_point;
    end
  end

  always_ff @(posedge clk) begin
    if (a2_point) begin
      wr_buf  <= a2_cell[11];
      wr_bank <= a2_cell[10:9];
      wr_addr <= a2_cell[8:0];
      wr_data <= {new_count, new_min, new_max};
    end
  end

  // W1, W2: WORDS THAT LEFT A3
  always_ff @(posedge clk) begin
    w1_word <= wr_data;
    w2_word <= w1_word;
  end

endmodule
