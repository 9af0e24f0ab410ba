module lobster_bin #(
  parameter TILES = 4
) (
  input          clk,
  input          rst_n,
  input          hclk,
  input          hresetn,

  input          vtx_valid,
  output         vtx_ready,
  input  [63:0]  vtx_data,
  input  [1:0]   vtx_list,
  input          vtx_eos,
  input          vtx_eol,

  output         mem_valid,
  input          mem_ready,
  output [31:4]  mem_addr,
  output [127:0] mem_data,
  output [15:0]  mem_strb,
  output         mem_last,

  output         rnd_valid,
  input          rnd_ready,
  output [9:0]   rnd_tile,
  output [1:0]   rnd_list,
  output [31:5]  rnd_head,
  output         rnd_empty,
  output         rnd_last,

  input          ahb_hsel,
  input  [11:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output         ahb_hreadyout,
  output [31:0]  ahb_hrdata,
  output         ahb_hresp,
  output         irq,

  input          scan_en,
  input          scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // the chains are stitched after synthesis
  input  [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [7:0]   scan_out
);

  // core reset

  wire           core_rst_n;

  lb_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // reset copies, one per unit in instance order
  // Every copy holds itself once released. Without that feedback the copies are identical and
  // synthesis merges them back into one register that drives the whole core. The copies are
  // reset from the synchroniser's output, so that the raw reset reaches only its two stages.
  reg  [11:0] unit_released;
  wire [11:0] unit_rst_n = scan_mode ? {12{rst_n}} : unit_released;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      unit_released <= 12'd0;
    end else begin
      unit_released <= unit_released | {12{core_rst_n}};
    end
  end

  // vertex port to parser

  wire           beat_valid;
  wire           beat_ready;
  wire [63:0]    beat_data;
  wire [1:0]     beat_list;
  wire           beat_eos;
  wire           beat_eol;
  wire           port_open;
  wire           last_beat_ok;
  wire           last_beat_taken;

  lb_vtx_in u_vtx_in (
    .clk             (clk),
    .rst_n           (unit_rst_n[0]),
    .vtx_valid       (vtx_valid),
    .vtx_ready       (vtx_ready),
    .vtx_data        (vtx_data),
    .vtx_list        (vtx_list),
    .vtx_eos         (vtx_eos),
    .vtx_eol         (vtx_eol),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_list       (beat_list),
    .beat_eos        (beat_eos),
    .beat_eol        (beat_eol),
    .port_open       (port_open),
    .last_beat_ok    (last_beat_ok),
    .last_beat_taken (last_beat_taken)
  );

  // parser

  wire           tri_valid;
  wire [15:0]    tri_x0;
  wire [15:0]    tri_y0;
  wire [15:0]    tri_x1;
  wire [15:0]    tri_y1;
  wire [15:0]    tri_x2;
  wire [15:0]    tri_y2;
  wire [31:0]    tri_pointer;
  wire [1:0]     tri_tag;
  wire [4:0]     walk_pending;
  wire           setup_box_unknown;
  wire [11:0]    lane_ahead;
  wire [11:0]    lane_oq_free;
  wire [11:0]    lane_queue_free;
  wire           first_req_valid;
  wire [1:0]     first_req_tag;
  wire           first_none_valid;
  wire [1:0]     first_none_tag;
  wire [3:0]     first_written;
  wire [7:0]     first_written_tag;
  wire           pw_valid;
  wire           pw_ready;
  wire [27:0]    pw_addr;
  wire [127:0]   pw_data;
  wire [15:0]    pw_strb;
  wire           pw_idle;
  wire           eol_valid;
  wire [1:0]     list_type;
  wire           list_busy;
  wire           list_open;
  wire           front_idle;
  wire [3:0]     lane_init_done;
  wire           ev_protocol_error;
  wire           cnt_triangle;
  wire           lat_valid;
  wire [7:0]     lat_value;

  wire [27:0]    cfg_param_base;
  wire [26:0]    cfg_list_base;
  wire [26:0]    cfg_alloc_base;
  wire [26:0]    cfg_alloc_limit;
  wire [4:0]     cfg_last_tx;
  wire [4:0]     cfg_last_ty;
  wire           cfg_load;
  wire           cfg_valid;
  wire           cfg_pending;

  lb_parser u_parser (
    .clk               (clk),
    .rst_n             (unit_rst_n[1]),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_list         (beat_list),
    .beat_eos          (beat_eos),
    .beat_eol          (beat_eol),
    .port_open         (port_open),
    .last_beat_ok      (last_beat_ok),
    .last_beat_taken   (last_beat_taken),
    .tri_valid         (tri_valid),
    .tri_x0            (tri_x0),
    .tri_y0            (tri_y0),
    .tri_x1            (tri_x1),
    .tri_y1            (tri_y1),
    .tri_x2            (tri_x2),
    .tri_y2            (tri_y2),
    .tri_pointer       (tri_pointer),
    .tri_tag           (tri_tag),
    .walk_pending      (walk_pending),
    .setup_box_unknown (setup_box_unknown),
    .lane_ahead        (lane_ahead),
    .lane_oq_free      (lane_oq_free),
    .lane_queue_free   (lane_queue_free),
    .first_req_valid   (first_req_valid),
    .first_req_tag     (first_req_tag),
    .first_none_valid  (first_none_valid),
    .first_none_tag    (first_none_tag),
    .first_written     (first_written),
    .first_written_tag (first_written_tag),
    .pw_valid          (pw_valid),
    .pw_ready          (pw_ready),
    .pw_addr           (pw_addr),
    .pw_data           (pw_data),
    .pw_strb           (pw_strb),
    .pw_idle           (pw_idle),
    .eol_valid         (eol_valid),
    .list_type         (list_type),
    .list_busy         (list_busy),
    .list_open         (list_open),
    .front_idle        (front_idle),
    .cfg_param_base    (cfg_param_base),
    .cfg_load          (cfg_load),
    .cfg_valid         (cfg_valid),
    .cfg_pending       (cfg_pending),
    .cfg_last_tx       (cfg_last_tx),
    .cfg_last_ty       (cfg_last_ty),
    .lanes_ready       (&lane_init_done),
    .ev_protocol_error (ev_protocol_error),
    .cnt_triangle      (cnt_triangle),
    .lat_valid         (lat_valid),
    .lat_value         (lat_value)
  );

  // setup and walker

  wire [3:0]     req_valid;
  wire [31:0]    req_entry;
  wire [31:0]    req_pointer;
  wire [3:0]     req_first;
  wire [1:0]     req_tag;

  wire           setup_idle;
  wire           setup_live;
  wire           setup_stage3;
  wire [7:0]     setup_windows;
  wire [7:0]     setup_full_windows;
  wire           setup_valid;
  wire           setup_dropped;
  wire           setup_take;
  wire [77:0]    setup_value_positive;
  wire [2:0]     setup_carry_positive;
  wire [77:0]    setup_value_negative;
  wire [2:0]     setup_carry_negative;
  wire           setup_negative;
  wire           setup_zero;
  wire [50:0]    setup_a;
  wire [50:0]    setup_b;
  wire [53:0]    setup_ab;
  wire [4:0]     setup_tx_min;
  wire [4:0]     setup_tx_max;
  wire [4:0]     setup_ty_min;
  wire [4:0]     setup_ty_max;
  wire [4:0]     setup_first_tx;
  wire [4:0]     setup_first_ty;
  wire [1:0]     setup_first_tile;
  wire [31:0]    setup_pointer;
  wire [1:0]     setup_tag;

  lb_setup u_setup (
    .clk                (clk),
    .rst_n              (unit_rst_n[2]),
    .tri_valid          (tri_valid),
    .tri_x0             (tri_x0),
    .tri_y0             (tri_y0),
    .tri_x1             (tri_x1),
    .tri_y1             (tri_y1),
    .tri_x2             (tri_x2),
    .tri_y2             (tri_y2),
    .tri_pointer        (tri_pointer),
    .tri_tag            (tri_tag),
    .cfg_last_tx        (cfg_last_tx),
    .cfg_last_ty        (cfg_last_ty),
    .setup_box_unknown  (setup_box_unknown),
    .setup_idle         (setup_idle),
    .setup_live         (setup_live),
    .setup_stage3       (setup_stage3),
    .setup_windows      (setup_windows),
    .setup_full_windows (setup_full_windows),
    .setup_valid        (setup_valid),
    .setup_dropped      (setup_dropped),
    .setup_take         (setup_take),
    .setup_value_positive (setup_value_positive),
    .setup_carry_positive (setup_carry_positive),
    .setup_value_negative (setup_value_negative),
    .setup_carry_negative (setup_carry_negative),
    .setup_negative     (setup_negative),
    .setup_zero         (setup_zero),
    .setup_a            (setup_a),
    .setup_b            (setup_b),
    .setup_ab           (setup_ab),
    .setup_tx_min       (setup_tx_min),
    .setup_tx_max       (setup_tx_max),
    .setup_ty_min       (setup_ty_min),
    .setup_ty_max       (setup_ty_max),
    .setup_first_tx     (setup_first_tx),
    .setup_first_ty     (setup_first_ty),
    .setup_first_tile   (setup_first_tile),
    .setup_pointer      (setup_pointer),
    .setup_tag          (setup_tag)
  );

  lb_walker #(
    .TILES (TILES)
  ) u_walker (
    .clk                (clk),
    .rst_n              (unit_rst_n[3]),
    .setup_valid        (setup_valid),
    .setup_dropped      (setup_dropped),
    .setup_take         (setup_take),
    .setup_live         (setup_live),
    .setup_stage3       (setup_stage3),
    .setup_idle         (setup_idle),
    .setup_box_unknown  (setup_box_unknown),
    .setup_windows      (setup_windows),
    .setup_full_windows (setup_full_windows),
    .setup_value_positive (setup_value_positive),
    .setup_carry_positive (setup_carry_positive),
    .setup_value_negative (setup_value_negative),
    .setup_carry_negative (setup_carry_negative),
    .setup_negative     (setup_negative),
    .setup_zero         (setup_zero),
    .setup_a            (setup_a),
    .setup_b            (setup_b),
    .setup_ab           (setup_ab),
    .setup_tx_min       (setup_tx_min),
    .setup_tx_max       (setup_tx_max),
    .setup_ty_min       (setup_ty_min),
    .setup_ty_max       (setup_ty_max),
    .setup_first_tx     (setup_first_tx),
    .setup_first_ty     (setup_first_ty),
    .setup_first_tile   (setup_first_tile),
    .setup_pointer      (setup_pointer),
    .setup_tag          (setup_tag),
    .lane_queue_free    (lane_queue_free),
    .req_valid          (req_valid),
    .req_entry          (req_entry),
    .req_pointer        (req_pointer),
    .req_first          (req_first),
    .req_tag            (req_tag),
    .walk_pending       (walk_pending),
    .first_req_valid    (first_req_valid),
    .first_req_tag      (first_req_tag),
    .first_none_valid   (first_none_valid),
    .first_none_tag     (first_none_tag),
    .front_idle         (front_idle)
  );

  // append lanes

  wire [3:0]     alloc_valid;
  wire [107:0]   alloc_block;
  wire [3:0]     alloc_take;
  wire [26:0]    alloc_next;
  wire [3:0]     close_start;
  wire [3:0]     close_busy;
  wire [3:0]     used_valid;
  wire [31:0]    used_entry;
  wire [3:0]     used_flag;
  wire [3:0]     lane_idle;
  wire [3:0]     lane_oq_empty;
  wire [3:0]     oq_valid;
  wire [107:0]   oq_addr;
  wire [1023:0]  oq_data;
  wire [3:0]     oq_pop;
  wire [3:0]     lane_overflow;
  wire [3:0]     lane_drop;

  lb_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk           (clk),
    .rst_n         (unit_rst_n[4]),
    .scan_en       (scan_en),
    .req_valid     (req_valid[0]),
    .req_entry     (req_entry[7:0]),
    .req_pointer   (req_pointer),
    .req_first     (req_first[0]),
    .req_tag       (req_tag),
    .queue_free    (lane_queue_free[2:0]),
    .ahead         (lane_ahead[2:0]),
    .oq_free       (lane_oq_free[2:0]),
    .alloc_valid   (alloc_valid[0]),
    .alloc_block   (alloc_block[26:0]),
    .alloc_take    (alloc_take[0]),
    .cfg_list_base (cfg_list_base),
    .list_type     (list_type),
    .close_start   (close_start[0]),
    .close_busy    (close_busy[0]),
    .used_valid    (used_valid[0]),
    .used_entry    (used_entry[7:0]),
    .used_flag     (used_flag[0]),
    .idle          (lane_idle[0]),
    .oq_empty      (lane_oq_empty[0]),
    .init_done     (lane_init_done[0]),
    .oq_valid      (oq_valid[0]),
    .oq_addr       (oq_addr[26:0]),
    .oq_data       (oq_data[255:0]),
    .oq_pop        (oq_pop[0]),
    .ev_overflow   (lane_overflow[0]),
    .ev_drop       (lane_drop[0]),
    .first_written (first_written[0]),
    .first_tag     (first_written_tag[1:0])
  );

  lb_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk           (clk),
    .rst_n         (unit_rst_n[5]),
    .scan_en       (scan_en),
    .req_valid     (req_valid[1]),
    .req_entry     (req_entry[15:8]),
    .req_pointer   (req_pointer),
    .req_first     (req_first[1]),
    .req_tag       (req_tag),
    .queue_free    (lane_queue_free[5:3]),
    .ahead         (lane_ahead[5:3]),
    .oq_free       (lane_oq_free[5:3]),
    .alloc_valid   (alloc_valid[1]),
    .alloc_block   (alloc_block[53:27]),
    .alloc_take    (alloc_take[1]),
    .cfg_list_base (cfg_list_base),
    .list_type     (list_type),
    .close_start   (close_start[1]),
    .close_busy    (close_busy[1]),
    .used_valid    (used_valid[1]),
    .used_entry    (used_entry[15:8]),
    .used_flag     (used_flag[1]),
    .idle          (lane_idle[1]),
    .oq_empty      (lane_oq_empty[1]),
    .init_done     (lane_init_done[1]),
    .oq_valid      (oq_valid[1]),
    .oq_addr       (oq_addr[53:27]),
    .oq_data       (oq_data[511:256]),
    .oq_pop        (oq_pop[1]),
    .ev_overflow   (lane_overflow[1]),
    .ev_drop       (lane_drop[1]),
    .first_written (first_written[1]),
    .first_tag     (first_written_tag[3:2])
  );

  lb_lane #(
    .LANE (2)
  ) u_lane2 (
    .clk           (clk),
    .rst_n         (unit_rst_n[6]),
    .scan_en       (scan_en),
    .req_valid     (req_valid[2]),
    .req_entry     (req_entry[23:16]),
    .req_pointer   (req_pointer),
    .req_first     (req_first[2]),
    .req_tag       (req_tag),
    .queue_free    (lane_queue_free[8:6]),
    .ahead         (lane_ahead[8:6]),
    .oq_free       (lane_oq_free[8:6]),
    .alloc_valid   (alloc_valid[2]),
    .alloc_block   (alloc_block[80:54]),
    .alloc_take    (alloc_take[2]),
    .cfg_list_base (cfg_list_base),
    .list_type     (list_type),
    .close_start   (close_start[2]),
    .close_busy    (close_busy[2]),
    .used_valid    (used_valid[2]),
    .used_entry    (used_entry[23:16]),
    .used_flag     (used_flag[2]),
    .idle          (lane_idle[2]),
    .oq_empty      (lane_oq_empty[2]),
    .init_done     (lane_init_done[2]),
    .oq_valid      (oq_valid[2]),
    .oq_addr       (oq_addr[80:54]),
    .oq_data       (oq_data[767:512]),
    .oq_pop        (oq_pop[2]),
    .ev_overflow   (lane_overflow[2]),
    .ev_drop       (lane_drop[2]),
    .first_written (first_written[2]),
    .first_tag     (first_written_tag[5:4])
  );

  lb_lane #(
    .LANE (3)
  ) u_lane3 (
    .clk           (clk),
    .rst_n         (unit_rst_n[7]),
    .scan_en       (scan_en),
    .req_valid     (req_valid[3]),
    .req_entry     (req_entry[31:24]),
    .req_pointer   (req_pointer),
    .req_first     (req_first[3]),
    .req_tag       (req_tag),
    .queue_free    (lane_queue_free[11:9]),
    .ahead         (lane_ahead[11:9]),
    .oq_free       (lane_oq_free[11:9]),
    .alloc_valid   (alloc_valid[3]),
    .alloc_block   (alloc_block[107:81]),
    .alloc_take    (alloc_take[3]),
    .cfg_list_base (cfg_list_base),
    .list_type     (list_type),
    .close_start   (close_start[3]),
    .close_busy    (close_busy[3]),
    .used_valid    (used_valid[3]),
    .used_entry    (used_entry[31:24]),
    .used_flag     (used_flag[3]),
    .idle          (lane_idle[3]),
    .oq_empty      (lane_oq_empty[3]),
    .init_done     (lane_init_done[3]),
    .oq_valid      (oq_valid[3]),
    .oq_addr       (oq_addr[107:81]),
    .oq_data       (oq_data[1023:768]),
    .oq_pop        (oq_pop[3]),
    .ev_overflow   (lane_overflow[3]),
    .ev_drop       (lane_drop[3]),
    .first_written (first_written[3]),
    .first_tag     (first_written_tag[7:6])
  );

  // allocator, list control, memory port

  wire           mem_idle;
  wire           ev_list_done;

  lb_alloc u_alloc (
    .clk             (clk),
    .rst_n           (unit_rst_n[8]),
    .cfg_alloc_base  (cfg_alloc_base),
    .cfg_alloc_limit (cfg_alloc_limit),
    .cfg_load        (cfg_load),
    .alloc_valid     (alloc_valid),
    .alloc_block     (alloc_block),
    .alloc_take      (alloc_take),
    .alloc_next      (alloc_next)
  );

  lb_list_ctrl u_list_ctrl (
    .clk           (clk),
    .rst_n         (unit_rst_n[9]),
    .eol_valid     (eol_valid),
    .list_type     (list_type),
    .front_idle    (front_idle),
    .pw_idle       (pw_idle),
    .mem_idle      (mem_idle),
    .lane_idle     (lane_idle),
    .lane_oq_empty (lane_oq_empty),
    .close_start   (close_start),
    .close_busy    (close_busy),
    .used_valid    (used_valid),
    .used_entry    (used_entry),
    .used_flag     (used_flag),
    .list_busy     (list_busy),
    .cfg_list_base (cfg_list_base),
    .cfg_last_tx   (cfg_last_tx),
    .cfg_last_ty   (cfg_last_ty),
    .rnd_valid     (rnd_valid),
    .rnd_ready     (rnd_ready),
    .rnd_tile      (rnd_tile),
    .rnd_list      (rnd_list),
    .rnd_head      (rnd_head),
    .rnd_empty     (rnd_empty),
    .rnd_last      (rnd_last),
    .ev_list_done  (ev_list_done)
  );

  lb_mem_port u_mem_port (
    .clk       (clk),
    .rst_n     (unit_rst_n[10]),
    .pw_valid  (pw_valid),
    .pw_ready  (pw_ready),
    .pw_addr   (pw_addr),
    .pw_data   (pw_data),
    .pw_strb   (pw_strb),
    .oq_valid  (oq_valid),
    .oq_addr   (oq_addr),
    .oq_data   (oq_data),
    .oq_pop    (oq_pop),
    .mem_valid (mem_valid),
    .mem_ready (mem_ready),
    .mem_addr  (mem_addr),
    .mem_data  (mem_data),
    .mem_strb  (mem_strb),
    .mem_last  (mem_last),
    .mem_idle  (mem_idle)
  );

  // registers and crossings

  // copy the bundle only between lists, so not in the eol_valid cycle before list_busy rises,
  // and not while the last parameter beat or a triangle is in flight
  wire core_idle = ~list_open & ~eol_valid & ~list_busy & pw_idle & front_idle;
  wire [2:0] drop_count = {2'b00, lane_drop[0]} + {2'b00, lane_drop[1]} + {2'b00, lane_drop[2]} + {2'b00, lane_drop[3]};

  lb_regs u_regs (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .irq               (irq),
    .clk               (clk),
    .rst_n             (unit_rst_n[11]),
    .cfg_param_base    (cfg_param_base),
    .cfg_list_base     (cfg_list_base),
    .cfg_alloc_base    (cfg_alloc_base),
    .cfg_alloc_limit   (cfg_alloc_limit),
    .cfg_last_tx       (cfg_last_tx),
    .cfg_last_ty       (cfg_last_ty),
    .cfg_load          (cfg_load),
    .cfg_valid         (cfg_valid),
    .cfg_pending       (cfg_pending),
    .core_idle         (core_idle),
    .ev_list_done      (ev_list_done),
    .ev_overflow       (|lane_overflow),
    .ev_protocol_error (ev_protocol_error),
    .cnt_triangle      (cnt_triangle),
    .cnt_drop          (drop_count),
    .alloc_next        (alloc_next),
    .lat_valid         (lat_valid),
    .lat_value         (lat_value)
  );

  assign scan_out = 8'h00;

endmodule
