// Frame acceptance, grid buffer states, post-reset clear and sweep start.
module dem_grid_ctrl (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_cfg,
  input  logic               in_sof,
  input  logic               in_eof,
  input  logic               in_rv,
  input  logic signed [11:0] sweep_height_in,
  input  logic [11:0]        sweep_tilt_in,
  input  logic [7:0]         sweep_threshold_in,
  output logic [3:0]         beat_tag,
  output logic               overrun,
  input  logic               acc_close,
  input  logic               acc_close_buf,
  output logic               lane_start,
  output logic               sweep_buf,
  output logic [3:0][11:0]   sweep_height,     // a copy for each lane
  output logic [3:0][11:0]   sweep_tilt,
  output logic [3:0][7:0]    sweep_threshold,
  input  logic               lane_busy,
  input  logic               map_last,
  output logic [1:0]         owner_lane,
  output logic               clear_en,
  output logic [8:0]         clear_addr
);

  typedef enum logic [2:0] {
    CLEAR,
    FREE,
    FILL,
    FULL,
    SWEEP
  } buffer_state_t;

  buffer_state_t [1:0] state;

  logic               frame_open;        // an accepted frame is open at the ingress register
  logic               open_buf;
  logic               paired_close;      // a one-beat frame waits to turn FULL
  logic               map_done;          // map_last one cycle later
  logic signed [11:0] stored_height [2];
  logic [11:0]        stored_tilt [2];
  logic [7:0]         stored_threshold [2];

  logic               point_beat;
  logic               start_beat;
  logic [1:0]         free;
  logic               accept;
  logic               new_buf;
  logic               close_old;
  logic               close_new;
  logic               close;
  logic               close_buf;
  logic               point;
  logic               point_buf;
  logic [1:0]         full;
  logic               launch;
  logic               launch_buf;

  // FRAME DECISION AT THE INGRESS REGISTER
  assign point_beat = in_valid & ~in_cfg;
  assign start_beat = point_beat & in_sof;

  assign free[0] = (state[0] == FREE);
  assign free[1] = (state[1] == FREE);

  assign accept  = start_beat & |free;
  assign new_buf = ~free[0];
  assign overrun = start_beat & ~|free;

  // A start inside an open frame closes that frame first. If the start also ends its
  // own frame, the new buffer closes on the same beat, which the tag cannot carry.
  // paired_close then holds that buffer in FILL until the older one starts its sweep.
  assign close_old = point_beat & frame_open & (in_sof | in_eof);
  assign close_new = accept & in_eof;
  assign close     = close_old | close_new;
  assign close_buf = close_old ? open_buf : new_buf;

  assign point     = point_beat & in_rv & (in_sof ? accept : frame_open);
  assign point_buf = in_sof ? new_buf : open_buf;

  assign beat_tag = {close_buf, close, point_buf, point};

  // OPEN FRAME
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      open_buf   <= 1'b0;
    end else if (start_beat) begin
      frame_open <= accept & ~in_eof;
      open_buf   <= new_buf;
    end else if (point_beat && in_eof) begin
      frame_open <= 1'b0;
    end
  end

  // SWEEP VALUES PER BUFFER
  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (accept && new_buf == buffer[0]) begin
        stored_height[buffer]    <= sweep_height_in;
        stored_tilt[buffer]      <= sweep_tilt_in;
        stored_threshold[buffer] <= sweep_threshold_in;
      end
    end
  end

  // POST-RESET CLEAR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_en   <= 1'b1;
      clear_addr <= 9'd0;
    end else if (clear_en) begin
      clear_addr <= clear_addr + 9'd1;
      if (clear_addr == 9'd511) begin
        clear_en <= 1'b0;
      end
    end
  end

  // SWEEP START
  // The lanes are idle when lane 0 is neither busy nor being started.
  assign full[0] = (state[0] == FULL);
  assign full[1] = (state[1] == FULL);

  assign launch     = |full & ~lane_busy & ~lane_start;
  assign launch_buf = ~full[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_start <= 1'b0;
      sweep_buf  <= 1'b0;
      map_done   <= 1'b0;
    end else begin
      lane_start <= launch;
      if (launch) begin
        sweep_buf <= launch_buf;
      end
      map_done <= map_last;
    end
  end

  // Each lane reads its own copy of the sweep values, which placement puts
  // beside that lane. All four load on the launch, a cycle before the lanes
  // start, and hold through the sweep.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (launch) begin
        sweep_height[lane]    <= stored_height[launch_buf];
        sweep_tilt[lane]      <= stored_tilt[launch_buf];
        sweep_threshold[lane] <= stored_threshold[launch_buf];
      end
    end
  end

  // BUFFER STATES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      paired_close <= 1'b0;
    end else if (close_old && close_new) begin
      paired_close <= 1'b1;
    end else if (lane_start) begin
      paired_close <= 1'b0;
    end
  end

  // A swept buffer turns FREE one cycle after its last beat enters the east register.
  // The frame decision sees a beat one cycle after the west port does, so a start on
  // the port in the cycle of the map's last east beat is the first to find it free.
  // The clear ends one cycle late for the same reason.
  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (!rst_n) begin
        state[buffer] <= CLEAR;
      end else begin
        case (state[buffer])
          CLEAR: begin
            if (!clear_en) begin
              state[buffer] <= FREE;
            end
          end
          FREE: begin
            if (accept && new_buf == buffer[0]) begin
              state[buffer] <= FILL;
            end
          end
          FILL: begin
            if (acc_close && acc_close_buf == buffer[0]) begin
              state[buffer] <= FULL;
            end else if (paired_close && lane_start && sweep_buf != buffer[0]) begin
              state[buffer] <= FULL;
            end
          end
          FULL: begin
            if (lane_start && sweep_buf == buffer[0]) begin
              state[buffer] <= SWEEP;
            end
          end
          SWEEP: begin
            if (map_done && sweep_buf == buffer[0]) begin
              state[buffer] <= FREE;
            end
          end
        endcase
      end
    end
  end

  assign owner_lane[0] = (state[0] == SWEEP);
  assign owner_lane[1] = (state[1] == SWEEP);

  // CHECKS
  one_sweep : assert property (@(posedge clk) disable iff (!rst_n) !(owner_lane[0] && owner_lane[1]));
  close_of_filling : assert property (@(posedge clk) disable iff (!rst_n)
    !acc_close || state[acc_close_buf] == FILL);
  last_of_swept : assert property (@(posedge clk) disable iff (!rst_n)
    !map_last || state[sweep_buf] == SWEEP);

endmodule
