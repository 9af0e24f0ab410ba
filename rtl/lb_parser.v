module lb_parser (
  input          clk,
  input          rst_n,

  input          beat_valid,
  output         beat_ready,
  input  [63:0]  beat_data,
  input  [1:0]   beat_list,
  input          beat_eos,
  input          beat_eol,
  output         port_open,
  output         last_beat_ok,
  input          last_beat_taken,

  output         tri_valid,
  output [15:0]  tri_x0,
  output [15:0]  tri_y0,
  output [15:0]  tri_x1,
  output [15:0]  tri_y1,
  output [15:0]  tri_x2,
  output [15:0]  tri_y2,
  output [31:0]  tri_pointer,
  output [1:0]   tri_tag,

  input  [4:0]   walk_pending,
  input          setup_box_unknown,
  input  [11:0]  lane_ahead,
  input  [11:0]  lane_oq_free,
  input  [11:0]  lane_queue_free,

  input          first_req_valid,
  input  [1:0]   first_req_tag,
  input          first_none_valid,
  input  [1:0]   first_none_tag,
  input  [3:0]   first_written,
  input  [7:0]   first_written_tag,

  output         pw_valid,
  input          pw_ready,
  output [27:0]  pw_addr,
  output [127:0] pw_data,
  output [15:0]  pw_strb,
  output         pw_idle,

  output         eol_valid,
  output [1:0]   list_type,
  input          list_busy,
  output         list_open,
  input          front_idle,

  input  [27:0]  cfg_param_base,
  input          cfg_load,
  input          cfg_valid,
  input          cfg_pending,
  input  [4:0]   cfg_last_tx,
  input  [4:0]   cfg_last_ty,
  input          lanes_ready,

  output         ev_protocol_error,
  output         cnt_triangle,
  output         lat_valid,
  output [7:0]   lat_value
);

  localparam IDLE = 2'd0;
  localparam OPEN = 2'd1;
  localparam CLOSING = 2'd2;

  reg [1:0]   list_state;
  reg         busy_seen;
  reg [1:0]   list_type_q;
  reg [1:0]   list_raw;
  reg [1:0]   position;
  reg [1:0]   strip;
  reg         winding;
  reg         launched;
  reg         on_screen;
  reg         req_seen;
  reg         resolved;
  reg [1:0]   next_tag;
  reg [1:0]   current_tag;
  reg [15:0]  window_x1;
  reg [15:0]  window_y1;
  reg [15:0]  window_x2;
  reg [15:0]  window_y2;
  reg         tri_valid_q;
  reg [28:0]  beat_address;
  reg [27:0]  head_address;
  reg         pw_valid_q;
  reg [63:0]  half;
  reg [128:0] fifo0;
  reg [128:0] fifo1;
  reg         fifo_head;
  reg [1:0]   fifo_count;
  reg         eol_valid_q;
  reg         error_q;

  wire [15:0] beat_x = beat_data[15:0];
  wire [15:0] beat_y = beat_data[31:16];
  wire vertex_beat = beat_valid & ~beat_eol;
  wire completing = vertex_beat & (position == 2'd0) & (strip == 2'd2);

  wire on_screen_now = (beat_x[15:14] == 2'b00) & (beat_x[13:9] <= cfg_last_tx) &
                       (beat_y[15:14] == 2'b00) & (beat_y[13:9] <= cfg_last_ty);
  wire [1:0] first_lane = {beat_y[9], beat_x[9]};

  // acceptance rule: launch only when the first append cannot stall, so the walker takes the
  // triangle on time, every request queue has room for the windows ahead and the first one,
  // and the first tile's lane has an output queue entry for each append ahead of it and its own
  wire [1:0] pending = walk_pending[1:0];
  wire walker_ok = ~setup_box_unknown & (walk_pending[4:2] == 3'd0);

  // The output-queue figures are registered here and are one cycle old. Each lane counts a
  // request that may fill in the cycle it arrives and leaves out the pop of that cycle, and an
  // entry taken by a fill gives up its append's reservation, so the registered difference never
  // overstates the room. The request queue level is a flip-flop in the lane and is used as it is.
  reg [15:0] margin_last;

  always @(posedge clk or negedge rst_n) begin : lane_margins
    integer lane;
    if (!rst_n) begin
      margin_last <= 16'd0;
    end else begin
      for (lane = 0; lane < 4; lane = lane + 1)
        margin_last[4*lane +: 4] <= {1'b0, lane_oq_free[3*lane +: 3]} - {1'b0, lane_ahead[3*lane +: 3]};
    end
  end

  reg [3:0] queue_ok;
  reg [3:0] credit_ok;
  reg [3:0] spare_ok;

  always @(*) begin : lane_terms
    integer lane;
    reg signed [3:0] margin;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      margin = margin_last[4*lane +: 4];
      queue_ok[lane] = lane_queue_free[3*lane +: 3] > {1'b0, pending};
      credit_ok[lane] = margin > $signed({2'b00, pending});
      spare_ok[lane] = margin > 4'sd0;
    end
  end

  wire req_current = first_req_valid & (first_req_tag == current_tag);

  wire launch_ok = walker_ok & (&queue_ok) & (~on_screen_now | credit_ok[first_lane]);

  // beat acceptance
  wire fifo_full = fifo_count == 2'd2;
  wire pw_room = ~beat_address[0] | ~fifo_full;
  wire list_may_start = (list_state == IDLE) & ~cfg_pending & ~list_busy;

  assign port_open = lanes_ready & cfg_valid & ~cfg_load & ((list_state == OPEN) | list_may_start);
  assign beat_ready = port_open & pw_room & (~completing | launch_ok);

  wire take = beat_valid & beat_ready;
  wire take_vertex = take & ~beat_eol;
  wire take_eol = take & beat_eol;
  wire launch = take & completing;

  // an off-screen completing vertex also waits until its first covered tile is in a lane
  // whose appends all have output queue entries, or is written, or turns out not to exist;
  // every lane needs one entry more than its appends that may fill, since the lane issues
  // no append, not even one that cannot fill, without a free entry beyond its reservations
  assign last_beat_ok = (position == 2'd0) ? (launch & on_screen_now)
                                           : (launched & (on_screen | resolved |
                                                          ((req_seen | req_current) & (&spare_ok))));

  // protocol errors
  wire first_beat = list_state == IDLE;
  wire list_error = first_beat ? (beat_list == 2'd3) : (beat_list != list_raw);
  wire eos_error = ~beat_eol & beat_eos & (position != 2'd2);
  wire eol_error = beat_eol & (position != 2'd0);

  // first events of the current triangle
  reg written_current;

  always @(*) begin : current_written
    integer written_lane;
    written_current = 1'b0;
    for (written_lane = 0; written_lane < 4; written_lane = written_lane + 1)
      if (first_written[written_lane] && first_written_tag[2*written_lane +: 2] == current_tag)
        written_current = 1'b1;
  end

  wire none_current = first_none_valid & (first_none_tag == current_tag);

  // list state
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_state <= IDLE;
      busy_seen <= 1'b0;
      list_type_q <= 2'd0;
      list_raw <= 2'd0;
    end else begin
      case (list_state)
        IDLE: begin
          if (take) begin
            list_state <= beat_eol ? CLOSING : OPEN;
            list_raw <= beat_list;
            list_type_q <= (beat_list == 2'd3) ? 2'd2 : beat_list;
          end
        end
        OPEN: begin
          if (take_eol)
            list_state <= CLOSING;
        end
        default: begin
          if (busy_seen & ~list_busy) begin
            list_state <= IDLE;
            busy_seen <= 1'b0;
          end else if (list_busy) begin
            busy_seen <= 1'b1;
          end
        end
      endcase
    end
  end

  // vertex position, strip and triangle launch
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 2'd0;
      strip <= 2'd0;
      winding <= 1'b0;
      launched <= 1'b0;
      on_screen <= 1'b0;
      req_seen <= 1'b0;
      resolved <= 1'b0;
      next_tag <= 2'd0;
      current_tag <= 2'd0;
      tri_valid_q <= 1'b0;
    end else begin
      tri_valid_q <= launch;

      if (take_eol) begin
        position <= 2'd0;
        strip <= 2'd0;
        winding <= 1'b0;
      end else if (take_vertex) begin
        if (position == 2'd2) begin
          position <= 2'd0;
          if (beat_eos) begin
            strip <= 2'd0;
            winding <= 1'b0;
          end else if (strip != 2'd2) begin
            strip <= strip + 2'd1;
          end
        end else begin
          position <= position + 2'd1;
        end
        if (launch)
          winding <= ~winding;
      end

      if (take_vertex && position == 2'd0) begin
        launched <= launch;
        on_screen <= on_screen_now;
        req_seen <= 1'b0;
        resolved <= 1'b0;
      end else begin
        if (req_current)
          req_seen <= 1'b1;
        if (none_current | written_current)
          resolved <= 1'b1;
      end

      if (launch) begin
        current_tag <= next_tag;
        next_tag <= next_tag + 2'd1;
      end
    end
  end

  // strip window
  always @(posedge clk) begin
    if (take_vertex && position == 2'd0) begin
      window_x1 <= window_x2;
      window_y1 <= window_y2;
      window_x2 <= beat_x;
      window_y2 <= beat_y;
    end
  end

  // setup registers the triangle at the launch edge, with the completing vertex straight from the beat
  assign tri_valid = launch;
  assign tri_x0 = window_x1;
  assign tri_y0 = window_y1;
  assign tri_x1 = window_x2;
  assign tri_y1 = window_y2;
  assign tri_x2 = beat_x;
  assign tri_y2 = beat_y;
  assign tri_pointer = {beat_address, 2'b00, winding};
  assign tri_tag = next_tag;

  // parameter writer
  wire push = (take_vertex | take_eol) & beat_address[0];
  wire pop = pw_valid & pw_ready;
  wire fifo_tail = fifo_head ^ fifo_count[0];
  wire [128:0] push_entry = {take_eol, beat_data, half};
  wire [1:0] fifo_count_next = fifo_count + {1'b0, push} - {1'b0, pop};

  always @(posedge clk) begin
    if (take_vertex & ~beat_address[0])
      half <= beat_data;
    if (push & ~fifo_tail)
      fifo0 <= push_entry;
    if (push & fifo_tail)
      fifo1 <= push_entry;
  end

  // the two addresses step by one through a lookahead increment (see lb_increment)
  wire [28:0] beat_plus_one;
  wire [27:0] head_plus_one;

  lb_increment #(.WIDTH(29)) u_beat_increment (
    .value          (beat_address),
    .value_plus_one (beat_plus_one)
  );

  lb_increment #(.WIDTH(28)) u_head_increment (
    .value          (head_address),
    .value_plus_one (head_plus_one)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_address <= 29'd0;
      head_address <= 28'd0;
      pw_valid_q <= 1'b0;
      fifo_head <= 1'b0;
      fifo_count <= 2'd0;
    end else begin
      if (cfg_load)
        beat_address <= {cfg_param_base, 1'b0};
      else if (take_vertex | (take_eol & beat_address[0]))
        beat_address <= beat_plus_one;
      fifo_head <= fifo_head ^ pop;
      fifo_count <= fifo_count_next;
      pw_valid_q <= fifo_count_next != 2'd0;
      if (cfg_load)
        head_address <= cfg_param_base;
      else if (pop)
        head_address <= head_plus_one;
    end
  end

  wire [128:0] fifo_out = fifo_head ? fifo1 : fifo0;

  assign pw_valid = pw_valid_q;
  assign pw_data = fifo_out[127:0];
  assign pw_strb = fifo_out[128] ? 16'h00ff : 16'hffff;
  assign pw_addr = head_address;
  assign pw_idle = (fifo_count == 2'd0) & ~beat_address[0];

  // events
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eol_valid_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      assert (!(push && fifo_full)) else $error("parameter writer overrun");
      assert (!pw_valid || head_address == beat_address[28:1] - {26'd0, fifo_count}) else $error("parameter beat address out of step");
      assert (!(cfg_load && (list_state == OPEN || !pw_idle || !front_idle))) else $error("configuration copied during a list");
      eol_valid_q <= take_eol;
      error_q <= take & (list_error | eos_error | eol_error);
    end
  end

  assign eol_valid = eol_valid_q;
  assign list_type = list_type_q;
  assign list_open = list_state == OPEN;
  assign ev_protocol_error = error_q;
  assign cnt_triangle = tri_valid_q;

  // latency monitor
  reg       taken_last;
  reg [3:0] armed;
  reg [3:0] finished;
  reg [7:0] age [0:3];
  reg [3:0] written_hit;
  reg [3:0] none_hit;
  reg [3:0] stamp;
  reg [3:0] sample_hit;
  reg [7:0] sample_age [0:3];
  reg       sample_valid;
  reg [7:0] sample_value;
  reg       lat_valid_q;
  reg [7:0] lat_value_q;

  always @(*) begin : tag_events
    integer tag;
    integer hit_lane;
    for (tag = 0; tag < 4; tag = tag + 1) begin
      written_hit[tag] = 1'b0;
      for (hit_lane = 0; hit_lane < 4; hit_lane = hit_lane + 1)
        if (first_written[hit_lane] && first_written_tag[2*hit_lane +: 2] == tag[1:0])
          written_hit[tag] = 1'b1;
      none_hit[tag] = first_none_valid & (first_none_tag == tag[1:0]);
      stamp[tag] = taken_last & (current_tag == tag[1:0]) & ~finished[tag] & ~none_hit[tag];
    end
  end

  // samples are captured per tag and reduced to their maximum a cycle later
  always @(*) begin : sample_max
    integer tag;
    sample_valid = |sample_hit;
    sample_value = 8'd0;
    for (tag = 0; tag < 4; tag = tag + 1)
      if (sample_hit[tag] && sample_age[tag] > sample_value)
        sample_value = sample_age[tag];
  end

  // The accepted last beat is registered before it stamps its tag, so the age starts at one and
  // an append written in the stamping cycle samples zero. first_written comes the cycle after
  // the slot write, and a first append written before the last beat is accepted gives no sample.
  always @(posedge clk or negedge rst_n) begin : tag_state
    integer tag;
    if (!rst_n) begin
      taken_last <= 1'b0;
      armed <= 4'd0;
      finished <= 4'd0;
      sample_hit <= 4'd0;
      lat_valid_q <= 1'b0;
      lat_value_q <= 8'd0;
    end else begin
      assert (!(lat_valid_q && lat_value_q > 8'd12)) else $error("vertex to block latency above 12 cycles");
      taken_last <= last_beat_taken;
      for (tag = 0; tag < 4; tag = tag + 1) begin
        if (launch && next_tag == tag[1:0]) begin
          armed[tag] <= 1'b0;
          finished[tag] <= 1'b0;
        end else if (written_hit[tag] | none_hit[tag]) begin
          armed[tag] <= 1'b0;
          finished[tag] <= 1'b1;
        end else if (stamp[tag]) begin
          armed[tag] <= 1'b1;
        end
      end
      sample_hit <= written_hit & (armed | stamp);
      lat_valid_q <= sample_valid;
      if (sample_valid)
        lat_value_q <= sample_value;
    end
  end

  always @(posedge clk) begin : tag_age
    integer tag;
    for (tag = 0; tag < 4; tag = tag + 1) begin
      if (written_hit[tag])
        sample_age[tag] <= stamp[tag] ? 8'd0 : age[tag];
      if (stamp[tag])
        age[tag] <= 8'd1;
      else if (armed[tag] && age[tag] != 8'hff)
        age[tag] <= age[tag] + 8'd1;
    end
  end

  assign lat_valid = lat_valid_q;
  assign lat_value = lat_value_q;

endmodule
