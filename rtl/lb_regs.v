module lb_regs (
  input             hclk,
  input             hresetn,
  input             ahb_hsel,
  input      [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  // htrans[0] only tells SEQ from NONSEQ, which a zero-wait-state slave need not know
  input      [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input             ahb_hwrite,
  input      [2:0]  ahb_hsize,
  input      [31:0] ahb_hwdata,
  input             ahb_hready,
  output            ahb_hreadyout,
  output     [31:0] ahb_hrdata,
  output            ahb_hresp,
  output reg        irq,

  input             clk,
  input             rst_n,
  output reg [27:0] cfg_param_base,
  output reg [26:0] cfg_list_base,
  output reg [26:0] cfg_alloc_base,
  output reg [26:0] cfg_alloc_limit,
  output reg [4:0]  cfg_last_tx,
  output reg [4:0]  cfg_last_ty,
  output reg        cfg_load,
  output reg        cfg_valid,
  output reg        cfg_pending,
  input             core_idle,
  input             ev_list_done,
  input             ev_overflow,
  input             ev_protocol_error,
  input             cnt_triangle,
  input      [2:0]  cnt_drop,
  input      [26:0] alloc_next,
  input             lat_valid,
  input      [7:0]  lat_value
);

  localparam [9:0] WORD_ID = 10'h000;
  localparam [9:0] WORD_CONTROL = 10'h001;
  localparam [9:0] WORD_STATUS = 10'h002;
  localparam [9:0] WORD_IRQ_STATUS = 10'h003;
  localparam [9:0] WORD_IRQ_ENABLE = 10'h004;
  localparam [9:0] WORD_PARAM_BASE = 10'h008;
  localparam [9:0] WORD_LIST_BASE = 10'h009;
  localparam [9:0] WORD_ALLOC_BASE = 10'h00A;
  localparam [9:0] WORD_ALLOC_LIMIT = 10'h00B;
  localparam [9:0] WORD_SCREEN = 10'h00C;
  localparam [9:0] WORD_SNAP_TRIANGLES = 10'h010;
  localparam [9:0] WORD_SNAP_LISTS = 10'h011;
  localparam [9:0] WORD_SNAP_ALLOC = 10'h012;
  localparam [9:0] WORD_SNAP_DROPPED = 10'h013;
  localparam [9:0] WORD_SNAP_LATENCY = 10'h014;

  localparam [27:0] RESET_PARAM_BASE = 28'h0000000;
  localparam [26:0] RESET_LIST_BASE = 27'h0080000;
  localparam [26:0] RESET_ALLOC_BASE = 27'h0081000;
  localparam [26:0] RESET_ALLOC_LIMIT = 27'h0088000;
  localparam [4:0] RESET_LAST_TX = 5'd31;
  localparam [4:0] RESET_LAST_TY = 5'd23;

  // fabric domain

  reg fabric_up;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      fabric_up <= 1'b0;
    else
      fabric_up <= 1'b1;
  end

  // core state seen from the fabric

  wire       core_up;
  wire       core_up_seen;
  reg  [2:0] core_up_history;
  wire       core_valid_seen;
  reg        core_valid_delay;

  lb_sync u_sync_core_up (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_up),
    .q     (core_up_seen)
  );

  lb_sync u_sync_core_valid (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cfg_valid),
    .q     (core_valid_seen)
  );

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      core_up_history <= 3'b000;
      core_valid_delay <= 1'b0;
    end else begin
      core_up_history <= {core_up_history[1:0], core_up_seen};
      core_valid_delay <= core_valid_seen;
    end
  end

  wire core_ready = core_up_seen & (&core_up_history);
  wire core_entered_reset = core_up_history[0] & ~core_up_seen;

  // toggles from the core

  reg  [2:0] event_toggle;
  reg        return_toggle;
  reg        ack_toggle;
  wire [4:0] core_toggle = {ack_toggle, return_toggle, event_toggle};
  wire [4:0] core_toggle_seen;
  reg  [4:0] core_toggle_delay1;
  reg  [4:0] core_toggle_delay2;
  reg  [4:0] core_toggle_delay3;

  genvar index;
  generate
    for (index = 0; index < 5; index = index + 1) begin : g_core_toggle
      lb_sync u_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (core_toggle[index]),
        .q     (core_toggle_seen[index])
      );
    end
  endgenerate

  // act on a change only if the core was seen out of reset one sample before it, with it and two samples after it,
  // because a toggle that returns to zero at a core reset can arrive a cycle ahead of the reset state
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      core_toggle_delay1 <= 5'd0;
      core_toggle_delay2 <= 5'd0;
      core_toggle_delay3 <= 5'd0;
    end else begin
      core_toggle_delay1 <= core_toggle_seen;
      core_toggle_delay2 <= core_toggle_delay1;
      core_toggle_delay3 <= core_toggle_delay2;
    end
  end

  wire [4:0] core_toggle_act = {5{core_ready}} & (core_toggle_delay2 ^ core_toggle_delay3);
  wire [2:0] event_act = core_toggle_act[2:0];
  wire       return_act = core_toggle_act[3];
  wire       ack_act = core_toggle_act[4];

  // address phase

  wire       transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  wire       transfer_write = transfer & ahb_hwrite;
  wire       transfer_read = transfer & ~ahb_hwrite;
  wire [9:0] address_word = ahb_haddr[11:2];

  reg       write_control;
  reg       write_irq_status;
  reg       write_irq_enable;
  reg       write_param_base;
  reg       write_list_base;
  reg       write_alloc_base;
  reg       write_alloc_limit;
  reg       write_screen;
  reg [3:0] phase_lanes;

  wire       size_word = ahb_hsize[2] | ahb_hsize[1];
  wire [3:0] byte_lane = 4'b0001 << ahb_haddr[1:0];
  wire [3:0] half_lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
  wire [3:0] size_lanes = size_word ? 4'b1111 : (ahb_hsize[0] ? half_lanes : byte_lane);

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_control <= 1'b0;
      write_irq_status <= 1'b0;
      write_irq_enable <= 1'b0;
      write_param_base <= 1'b0;
      write_list_base <= 1'b0;
      write_alloc_base <= 1'b0;
      write_alloc_limit <= 1'b0;
      write_screen <= 1'b0;
    end else begin
      write_control <= transfer_write & (address_word == WORD_CONTROL);
      write_irq_status <= transfer_write & (address_word == WORD_IRQ_STATUS);
      write_irq_enable <= transfer_write & (address_word == WORD_IRQ_ENABLE);
      write_param_base <= transfer_write & (address_word == WORD_PARAM_BASE);
      write_list_base <= transfer_write & (address_word == WORD_LIST_BASE);
      write_alloc_base <= transfer_write & (address_word == WORD_ALLOC_BASE);
      write_alloc_limit <= transfer_write & (address_word == WORD_ALLOC_LIMIT);
      write_screen <= transfer_write & (address_word == WORD_SCREEN);
    end
  end

  always @(posedge hclk) begin
    if (transfer_write)
      phase_lanes <= size_lanes;
  end

  // data phase writes

  wire [31:0] write_mask = {{8{phase_lanes[3]}}, {8{phase_lanes[2]}}, {8{phase_lanes[1]}}, {8{phase_lanes[0]}}};
  wire [31:0] written = ahb_hwdata & write_mask;
  wire [31:0] kept = ~write_mask;

  reg [27:0] param_base;
  reg [26:0] list_base;
  reg [26:0] alloc_base;
  reg [26:0] alloc_limit;
  reg [4:0]  screen_x;
  reg [4:0]  screen_y;
  reg [3:0]  irq_status;
  reg [3:0]  irq_enable;

  wire [27:0] param_base_next = write_param_base ? ((param_base & kept[31:4]) | written[31:4]) : param_base;
  wire [26:0] list_base_next = write_list_base ? ((list_base & kept[31:5]) | written[31:5]) : list_base;
  wire [26:0] alloc_base_next = write_alloc_base ? ((alloc_base & kept[31:5]) | written[31:5]) : alloc_base;
  wire [26:0] alloc_limit_next = write_alloc_limit ? ((alloc_limit & kept[31:5]) | written[31:5]) : alloc_limit;
  wire [4:0]  screen_x_next = write_screen ? ((screen_x & kept[12:8]) | written[12:8]) : screen_x;
  wire [4:0]  screen_y_next = write_screen ? ((screen_y & kept[4:0]) | written[4:0]) : screen_y;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      param_base <= RESET_PARAM_BASE;
      list_base <= RESET_LIST_BASE;
      alloc_base <= RESET_ALLOC_BASE;
      alloc_limit <= RESET_ALLOC_LIMIT;
      screen_x <= RESET_LAST_TX;
      screen_y <= RESET_LAST_TY;
    end else begin
      param_base <= param_base_next;
      list_base <= list_base_next;
      alloc_base <= alloc_base_next;
      alloc_limit <= alloc_limit_next;
      screen_x <= screen_x_next;
      screen_y <= screen_y_next;
    end
  end

  // interrupt

  wire [3:0] irq_set = {core_entered_reset, event_act};
  wire [3:0] irq_clear = write_irq_status ? written[3:0] : 4'b0000;
  wire [3:0] irq_status_next = (irq_status & ~irq_clear) | irq_set;
  wire [3:0] irq_enable_next = write_irq_enable ? ((irq_enable & kept[3:0]) | written[3:0]) : irq_enable;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status <= 4'b0000;
      irq_enable <= 4'b0000;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // apply and staged bundle

  reg        apply_pending;
  reg        apply_sent;
  reg        apply_toggle;
  reg        staged_valid;
  reg [27:0] staged_param_base;
  reg [26:0] staged_list_base;
  reg [26:0] staged_alloc_base;
  reg [26:0] staged_alloc_limit;
  reg [4:0]  staged_last_tx;
  reg [4:0]  staged_last_ty;

  wire apply_write = write_control & written[0] & ~apply_pending;
  // require cfg_valid low in two samples, because at a core reset it can fall a cycle ahead of the reset state
  wire apply_again = core_ready & ~core_valid_seen & ~core_valid_delay & ~apply_pending;
  wire apply_start = apply_write | apply_again;
  wire stage_registers = apply_write | (apply_again & ~staged_valid);
  wire apply_send = apply_pending & ~apply_sent & core_ready;
  wire apply_pending_next = apply_pending ? ~return_act : apply_start;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      apply_pending <= 1'b0;
      apply_sent <= 1'b0;
      apply_toggle <= 1'b0;
      staged_valid <= 1'b0;
    end else begin
      apply_pending <= apply_pending_next;
      apply_sent <= core_ready & ~return_act & (apply_sent | apply_send);
      apply_toggle <= apply_toggle ^ apply_send;
      staged_valid <= staged_valid | stage_registers;
    end
  end

  // keep the staged bundle out of reset so that a fabric reset never changes it while the core may be copying it;
  // an APPLY stages the registers, and the first return of the core after hresetn stages the defaults
  always @(posedge hclk) begin
    if (stage_registers) begin
      staged_param_base <= apply_write ? param_base : RESET_PARAM_BASE;
      staged_list_base <= apply_write ? list_base : RESET_LIST_BASE;
      staged_alloc_base <= apply_write ? alloc_base : RESET_ALLOC_BASE;
      staged_alloc_limit <= apply_write ? alloc_limit : RESET_ALLOC_LIMIT;
      staged_last_tx <= apply_write ? screen_x : RESET_LAST_TX;
      staged_last_ty <= apply_write ? ((screen_y > 5'd23) ? 5'd23 : screen_y) : RESET_LAST_TY;
    end
  end

  // snapshot

  reg        snapshot_busy;
  reg        snapshot_toggle;
  reg [31:0] snap_triangles;
  reg [15:0] snap_lists;
  reg [26:0] snap_alloc;
  reg [15:0] snap_dropped;
  reg [7:0]  snap_latency;
  reg [31:0] hold_triangles;
  reg [15:0] hold_lists;
  reg [26:0] hold_alloc;
  reg [15:0] hold_dropped;
  reg [7:0]  hold_latency;

  wire snapshot_start = write_control & written[1] & ~snapshot_busy & core_ready;
  wire snapshot_done = ack_act & snapshot_busy;
  wire snapshot_busy_next = core_ready & (snapshot_busy ? ~ack_act : snapshot_start);

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      snapshot_busy <= 1'b0;
      snapshot_toggle <= 1'b0;
      snap_triangles <= 32'd0;
      snap_lists <= 16'd0;
      snap_alloc <= 27'd0;
      snap_dropped <= 16'd0;
      snap_latency <= 8'd0;
    end else begin
      snapshot_busy <= snapshot_busy_next;
      snapshot_toggle <= snapshot_toggle ^ snapshot_start;
      if (snapshot_done) begin
        snap_triangles <= hold_triangles;
        snap_lists <= hold_lists;
        snap_alloc <= hold_alloc;
        snap_dropped <= hold_dropped;
        snap_latency <= hold_latency;
      end
    end
  end

  // read data

  // register the read data at the end of the address phase from the next register values, so that a read right
  // after a write returns the written value. take CORE_IN_RESET and the snapshot registers as they stand, so that
  // the snapshot registers stay the only path from the core's held values
  reg [31:0] read_value;
  reg [31:0] read_data;

  always @(*) begin
    case (address_word)
      WORD_ID:             read_value = 32'h4C420001;
      WORD_STATUS:         read_value = {29'd0, ~core_ready, snapshot_busy_next, apply_pending_next};
      WORD_IRQ_STATUS:     read_value = {28'd0, irq_status_next};
      WORD_IRQ_ENABLE:     read_value = {28'd0, irq_enable_next};
      WORD_PARAM_BASE:     read_value = {param_base_next, 4'd0};
      WORD_LIST_BASE:      read_value = {list_base_next, 5'd0};
      WORD_ALLOC_BASE:     read_value = {alloc_base_next, 5'd0};
      WORD_ALLOC_LIMIT:    read_value = {alloc_limit_next, 5'd0};
      WORD_SCREEN:         read_value = {19'd0, screen_x_next, 3'd0, screen_y_next};
      WORD_SNAP_TRIANGLES: read_value = snap_triangles;
      WORD_SNAP_LISTS:     read_value = {16'd0, snap_lists};
      WORD_SNAP_ALLOC:     read_value = {snap_alloc, 5'd0};
      WORD_SNAP_DROPPED:   read_value = {16'd0, snap_dropped};
      WORD_SNAP_LATENCY:   read_value = {24'd0, snap_latency};
      default:             read_value = 32'd0;
    endcase
  end

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      read_data <= 32'd0;
    else
      read_data <= transfer_read ? read_value : 32'd0;
  end

  assign ahb_hrdata = read_data;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // core domain

  // keep the reset state low for eight cycles after release so that the fabric sees it, and change no toggle
  // for seven more cycles, which covers two fabric periods after the fabric can first see it rise
  reg [3:0] start_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      start_count <= 4'd0;
    else if (start_count != 4'd15)
      start_count <= start_count + 4'd1;
  end

  assign core_up = start_count[3];
  wire started = &start_count;

  // fabric state and toggles seen from the core

  wire       fabric_up_seen;
  reg  [2:0] fabric_up_history;
  wire [1:0] fabric_toggle = {snapshot_toggle, apply_toggle};
  wire [1:0] fabric_toggle_seen;
  reg  [1:0] fabric_toggle_delay1;
  reg  [1:0] fabric_toggle_delay2;
  reg  [1:0] fabric_toggle_delay3;

  lb_sync u_sync_fabric_up (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fabric_up),
    .q     (fabric_up_seen)
  );

  generate
    for (index = 0; index < 2; index = index + 1) begin : g_fabric_toggle
      lb_sync u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (fabric_toggle[index]),
        .q     (fabric_toggle_seen[index])
      );
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fabric_up_history <= 3'b000;
      fabric_toggle_delay1 <= 2'b00;
      fabric_toggle_delay2 <= 2'b00;
      fabric_toggle_delay3 <= 2'b00;
    end else begin
      fabric_up_history <= {fabric_up_history[1:0], fabric_up_seen};
      fabric_toggle_delay1 <= fabric_toggle_seen;
      fabric_toggle_delay2 <= fabric_toggle_delay1;
      fabric_toggle_delay3 <= fabric_toggle_delay2;
    end
  end

  wire       fabric_ready = started & fabric_up_seen & (&fabric_up_history);
  wire [1:0] fabric_toggle_act = {2{fabric_ready}} & (fabric_toggle_delay2 ^ fabric_toggle_delay3);
  wire       apply_act = fabric_toggle_act[0];
  wire       snapshot_act = fabric_toggle_act[1];

  // configuration copy

  reg apply_seen;
  reg apply_armed;
  reg copy_late;

  // copy no earlier than one cycle after cfg_pending rises, so that the parser never opens a list at the copy edge,
  // and load the bundle a cycle after the decision to keep core_idle off the enables of all its flip-flops
  wire copy = apply_armed & core_idle & fabric_ready;
  wire apply_seen_next = fabric_ready & ~copy & (apply_seen | apply_act);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_seen <= 1'b0;
      apply_armed <= 1'b0;
      copy_late <= 1'b0;
      cfg_load <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_pending <= 1'b0;
      return_toggle <= 1'b0;
      cfg_param_base <= RESET_PARAM_BASE;
      cfg_list_base <= RESET_LIST_BASE;
      cfg_alloc_base <= RESET_ALLOC_BASE;
      cfg_alloc_limit <= RESET_ALLOC_LIMIT;
      cfg_last_tx <= RESET_LAST_TX;
      cfg_last_ty <= RESET_LAST_TY;
    end else begin
      assert (!apply_act || !apply_seen) else $error("apply toggle while an apply is pending in the core");
      apply_seen <= apply_seen_next;
      apply_armed <= fabric_ready & ~copy & apply_seen;
      copy_late <= copy;
      cfg_load <= copy_late;
      cfg_valid <= cfg_valid | copy_late;
      cfg_pending <= apply_seen_next | copy | copy_late;
      return_toggle <= return_toggle ^ copy_late;
      if (copy_late) begin
        cfg_param_base <= staged_param_base;
        cfg_list_base <= staged_list_base;
        cfg_alloc_base <= staged_alloc_base;
        cfg_alloc_limit <= staged_alloc_limit;
        cfg_last_tx <= staged_last_tx;
        cfg_last_ty <= staged_last_ty;
      end
    end
  end

  // counters

  // the counters take their inputs through a flip-flop, and the triangle count carries between its halves through
  // another, so each part is captured as many cycles after the snapshot request as it lags behind
  reg         triangle_new;
  reg  [15:0] triangle_low;
  reg  [15:0] triangle_high;
  reg         triangle_carry;
  reg         list_new;
  reg  [15:0] list_count;
  reg  [2:0]  drop_new;
  reg  [15:0] drop_count;
  reg  [7:0]  latency_max;

  wire latency_higher = lat_valid & (lat_value > latency_max);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triangle_new <= 1'b0;
      triangle_low <= 16'd0;
      triangle_high <= 16'd0;
      triangle_carry <= 1'b0;
      list_new <= 1'b0;
      list_count <= 16'd0;
      drop_new <= 3'd0;
      drop_count <= 16'd0;
      latency_max <= 8'd0;
    end else begin
      triangle_new <= cnt_triangle;
      if (triangle_new)
        triangle_low <= triangle_low + 16'd1;
      triangle_carry <= triangle_new & (&triangle_low);
      if (triangle_carry)
        triangle_high <= triangle_high + 16'd1;
      list_new <= ev_list_done;
      if (list_new)
        list_count <= list_count + 16'd1;
      drop_new <= cnt_drop;
      drop_count <= drop_count + {13'd0, drop_new};
      if (snapshot_act)
        latency_max <= lat_valid ? lat_value : 8'd0;
      else if (latency_higher)
        latency_max <= lat_value;
    end
  end

  // snapshot capture

  reg snapshot_late;
  reg snapshot_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_late <= 1'b0;
      snapshot_last <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      snapshot_late <= snapshot_act;
      snapshot_last <= snapshot_late;
      ack_toggle <= ack_toggle ^ snapshot_last;
    end
  end

  // keep the holding register out of reset so that a core reset never changes it while the fabric may be copying it
  always @(posedge clk) begin
    if (snapshot_act) begin
      hold_alloc <= alloc_next;
      hold_latency <= latency_max;
    end
    if (snapshot_late) begin
      hold_triangles[15:0] <= triangle_low;
      hold_lists <= list_count;
      hold_dropped <= drop_count;
    end
    if (snapshot_last)
      hold_triangles[31:16] <= triangle_high;
  end

  // events

  // merge pulses that come closer than the fabric can resolve, and change a toggle at most every six cycles
  reg [2:0] event_pending;
  reg [2:0] event_gap;

  wire [2:0] event_pulse = {ev_protocol_error, ev_overflow, ev_list_done};
  wire       event_send = started & (event_gap == 3'd0) & (|event_pending);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pending <= 3'b000;
      event_toggle <= 3'b000;
      event_gap <= 3'd0;
    end else begin
      event_pending <= (event_send ? 3'b000 : event_pending) | event_pulse;
      event_toggle <= event_toggle ^ (event_send ? event_pending : 3'b000);
      if (event_send)
        event_gap <= 3'd5;
      else if (event_gap != 3'd0)
        event_gap <= event_gap - 3'd1;
    end
  end

endmodule
