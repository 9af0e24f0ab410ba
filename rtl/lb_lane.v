module lb_lane #(
    parameter LANE = 0,
    parameter OQ_DEPTH = 6
) (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          req_valid,
    input  [7:0]   req_entry,
    input  [31:0]  req_pointer,
    input          req_first,
    input  [1:0]   req_tag,
    output [2:0]   queue_free,
    output [2:0]   ahead,
    output [2:0]   oq_free,
    input          alloc_valid,
    input  [26:0]  alloc_block,
    output         alloc_take,
    input  [26:0]  cfg_list_base,
    input  [1:0]   list_type,
    input          close_start,
    output         close_busy,
    output         used_valid,
    output [7:0]   used_entry,
    output         used_flag,
    output         idle,
    output         oq_empty,
    output         init_done,
    output         oq_valid,
    output [26:0]  oq_addr,
    output [255:0] oq_data,
    input          oq_pop,
    output         ev_overflow,
    output         ev_drop,
    output         first_written,
    output [1:0]   first_tag
);

    localparam [1:0] LANE_BITS = LANE;
    localparam INDEX_WIDTH = (OQ_DEPTH > 4) ? 3 : ((OQ_DEPTH > 2) ? 2 : 1);
    localparam [2:0] DEPTH = OQ_DEPTH;
    localparam [2:0] LAST_ENTRY = OQ_DEPTH - 1;
    localparam [INDEX_WIDTH-1:0] LAST_INDEX = LAST_ENTRY[INDEX_WIDTH-1:0];

    // tail clear after reset
    reg       clearing;
    reg [7:0] clear_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing <= 1'b1;
            clear_address <= 8'd0;
        end else if (clearing) begin
            clear_address <= clear_address + 8'd1;
            if (clear_address == 8'd255) begin
                clearing <= 1'b0;
            end
        end
    end

    // request queue
    reg [7:0]  queue_entry   [0:3];
    reg [31:0] queue_pointer [0:3];
    reg        queue_first   [0:3];
    reg [1:0]  queue_tag     [0:3];
    reg        queue_may     [0:3];
    reg [1:0]  queue_write;
    reg [1:0]  queue_read;
    reg [2:0]  queue_count;
    reg [2:0]  queue_space;
    reg [2:0]  queue_may_count;

    // issue against output-queue credits
    reg       stage7_valid;
    reg       stage7_may;
    reg       stage8_valid;
    reg       stage8_may;
    reg       pending_valid;
    reg [2:0] oq_count;
    reg       walking;
    reg [7:0] walk_entry;

    wire [2:0] issued = {2'b00, stage7_valid & stage7_may} + {2'b00, stage8_valid & stage8_may};
    wire [2:0] free_held = DEPTH - oq_count - {2'b00, pending_valid};
    // an entry popped in this cycle is free before any append issued now can fill
    wire [2:0] free_entries = free_held + {2'b00, oq_pop};

    // every operation that may still produce a full block holds an output-queue entry
    // compare both ways ahead of oq_pop, which arrives late from the memory port
    wire credit_held = free_held > issued;
    wire credit_popped = free_held >= issued;
    wire issue_ready = ~clearing & (oq_pop ? credit_popped : credit_held);
    wire issue_close = walking & issue_ready;
    wire queue_empty = queue_count == 3'd0;
    wire issue_append = ~walking & (~queue_empty | req_valid) & issue_ready;

    // a request that meets an empty queue issues in the cycle it arrives
    wire bypass = issue_append & queue_empty;
    wire queue_push = req_valid & ~bypass;
    wire queue_pop = issue_append & ~queue_empty;

    // an append within six of a recent fill of its tile, this cycle's included, cannot fill
    wire       fill;
    reg  [7:0] stage8_entry;
    reg  [7:0] recent_entry [0:1];
    reg  [2:0] recent_count [0:1];
    wire [1:0] recent_hit;

    assign recent_hit[0] = (req_entry == recent_entry[0]) & (recent_count[0] <= 3'd5);
    assign recent_hit[1] = (req_entry == recent_entry[1]) & (recent_count[1] <= 3'd5);

    wire req_may = ~|recent_hit & ~(fill & (req_entry == stage8_entry));
    wire head_may = queue_empty ? req_may : queue_may[queue_read];
    wire may_in = queue_push & req_may;
    wire may_out = queue_pop & head_may;

    // a bypassing request is written too, into the free slot it leaves unclaimed, so that the
    // credit check stays off the queue write enables
    always @(posedge clk) begin
        if (req_valid) begin
            queue_entry[queue_write] <= req_entry;
            queue_pointer[queue_write] <= req_pointer;
            queue_first[queue_write] <= req_first;
            queue_tag[queue_write] <= req_tag;
            queue_may[queue_write] <= req_may;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queue_count <= 3'd0;
            queue_space <= 3'd4;
            queue_may_count <= 3'd0;
        end else begin
            if (queue_push) begin
                queue_write <= queue_write + 2'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + {2'b00, queue_push} - {2'b00, queue_pop};
            queue_space <= queue_space - {2'b00, queue_push} + {2'b00, queue_pop};
            if (may_in & ~may_out) begin
                queue_may_count <= queue_may_count + 3'd1;
            end else if (may_out & ~may_in) begin
                queue_may_count <= queue_may_count - 3'd1;
            end
            assert (!(req_valid && queue_count == 3'd4)) else $error("lane %0d: request queue overflow", LANE);
            assert (queue_space == 3'd4 - queue_count) else $error("lane %0d: free request entries out of step", LANE);
            assert (!(req_valid && walking)) else $error("lane %0d: append during the close walk", LANE);
        end
    end

    // close walk over the 192 screen entries
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walking <= 1'b0;
            walk_entry <= 8'd0;
        end else if (close_start) begin
            walking <= 1'b1;
            walk_entry <= 8'd0;
        end else if (issue_close) begin
            walk_entry <= walk_entry + 8'd1;
            if (walk_entry == 8'd191) begin
                walking <= 1'b0;
            end
        end
    end

    // tail read at issue, tail data
    reg        stage7_close;
    reg [7:0]  stage7_entry;
    reg [31:0] stage7_pointer;
    reg        stage7_first;
    reg [1:0]  stage7_tag;
    reg        stage8_close;
    reg [31:0] stage8_pointer;
    reg        stage8_first;
    reg [1:0]  stage8_tag;
    reg [26:0] stage8_head;
    reg        forward_result;
    reg        forward_older;
    reg        forward_read;

    reg        result_valid;
    reg [7:0]  result_entry;
    reg [30:0] result_tail;
    reg        result_full;
    reg        result_ended;
    reg [30:0] older_tail;
    reg        older_full;
    reg        older_ended;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage7_valid <= 1'b0;
            stage7_may <= 1'b1;
            stage8_may <= 1'b1;
            stage8_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            stage7_valid <= issue_append | issue_close;
            stage7_may <= walking | head_may;
            stage8_may <= stage7_may;
            stage8_valid <= stage7_valid;
            result_valid <= stage8_valid;
        end
    end

    // head address of the list type, as a carry select over the tile bits
    // The list base and type change only between lists, so their sums are loaded while the lane
    // is idle and held while it works. The lane's own idle enable also keeps synthesis from
    // merging the four lanes' copies into one set that drives every lane.
    reg [9:0]  base_low;
    reg [16:0] type_high;
    reg [16:0] type_high_up;

    always @(posedge clk) begin
        if (idle) begin
            base_low <= cfg_list_base[9:0];
            type_high <= cfg_list_base[26:10] + {15'd0, list_type};
            type_high_up <= cfg_list_base[26:10] + {14'd0, {1'b0, list_type} + 3'd1};
        end
    end

    wire [9:0]  stage7_tile = {stage7_entry[7:4], LANE_BITS[1], stage7_entry[3:0], LANE_BITS[0]};
    wire [10:0] head_low = {1'b0, base_low} + {1'b0, stage7_tile};

    wire [7:0]  head_entry = queue_empty ? req_entry : queue_entry[queue_read];
    wire [31:0] head_pointer = queue_empty ? req_pointer : queue_pointer[queue_read];
    wire        head_first = queue_empty ? req_first : queue_first[queue_read];
    wire [1:0]  head_tag = queue_empty ? req_tag : queue_tag[queue_read];
    wire [7:0]  issue_entry = walking ? walk_entry : head_entry;

    always @(posedge clk) begin
        stage7_close <= walking;
        stage7_entry <= issue_entry;
        stage7_pointer <= head_pointer;
        stage7_first <= head_first;
        stage7_tag <= head_tag;

        stage8_close <= stage7_close;
        stage8_entry <= stage7_entry;
        stage8_pointer <= stage7_pointer;
        stage8_first <= stage7_first;
        stage8_tag <= stage7_tag;
        stage8_head <= {head_low[10] ? type_high_up : type_high, head_low[9:0]};
    end

    // entry compares for the two operations ahead, one stage before use, as one-hot selects
    wire near_match = stage7_valid & stage8_valid & (stage7_entry == stage8_entry);
    wire far_match = stage7_valid & result_valid & (stage7_entry == result_entry);

    // the block memory controls take their own selects, split by operation, so that the
    // wide tail select does not load them
    reg append_result;
    reg append_older;
    reg append_read;
    reg close_result;
    reg close_older;
    reg close_read;

    wire stage7_append = stage7_valid & ~stage7_close;
    wire stage7_closing = stage7_valid & stage7_close;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_result <= 1'b0;
            forward_older <= 1'b0;
            forward_read <= 1'b1;
            append_result <= 1'b0;
            append_older <= 1'b0;
            append_read <= 1'b0;
            close_result <= 1'b0;
            close_older <= 1'b0;
            close_read <= 1'b0;
        end else begin
            forward_result <= near_match;
            forward_older <= far_match & ~near_match;
            forward_read <= ~near_match & ~far_match;
            append_result <= stage7_append & near_match;
            append_older <= stage7_append & far_match & ~near_match;
            append_read <= stage7_append & ~near_match & ~far_match;
            close_result <= stage7_closing & near_match;
            close_older <= stage7_closing & far_match & ~near_match;
            close_read <= stage7_closing & ~near_match & ~far_match;
        end
    end

    // a tail entry holds the block address in 31:5, the used flag in 3 and the count in 2:0
    wire [31:0] tail_data;
    wire [30:0] read_tail = {tail_data[31:5], tail_data[3:0]};
    wire        read_full = tail_data[3] & (tail_data[2:0] == 3'd6);
    wire        read_ended = tail_data[3] & (tail_data[2:0] == 3'd7);

    wire [30:0] current_tail = ({31{forward_result}} & result_tail) | ({31{forward_older}} & older_tail) | ({31{forward_read}} & read_tail);
    wire        current_full = (forward_result & result_full) | (forward_older & older_full) | (forward_read & read_full);
    wire        current_ended = (forward_result & result_ended) | (forward_older & older_ended) | (forward_read & read_ended);
    wire        current_used = current_tail[3];
    wire [2:0]  current_count = current_tail[2:0];
    wire [26:0] current_block = current_used ? current_tail[30:4] : stage8_head;

    // count 7 marks a chain ended by an empty allocator
    wire append = stage8_valid & ~stage8_close;
    wire close_entry = stage8_valid & stage8_close;
    wire drop = append & current_ended;
    assign fill = append & current_full;
    wire slot_write = append & ~current_ended & ~current_full;
    wire close_block = close_entry & current_used & ~current_ended;
    wire block_read = fill | close_block;
    wire overflow = fill & ~alloc_valid;

    assign alloc_take = fill & alloc_valid;

    // a fill starts a record of its tile, counting every append already behind it in the lane
    // and then each new request to the tile; the newer record replaces the older one
    reg        recent_newer;
    wire [2:0] behind = {2'b00, stage7_valid} + queue_count + {2'b00, req_valid};

    always @(posedge clk or negedge rst_n) begin : recent_fills
        integer slot;
        if (!rst_n) begin
            recent_newer <= 1'b0;
            for (slot = 0; slot < 2; slot = slot + 1) begin
                recent_entry[slot] <= 8'd0;
                recent_count[slot] <= 3'd7;
            end
        end else begin
            assert (!(fill && !stage8_may)) else $error("lane %0d: fill of an append counted as unable to fill", LANE);
            assert (!(append && stage8_head != cfg_list_base + {15'd0, list_type, stage8_entry[7:4], LANE_BITS[1], stage8_entry[3:0], LANE_BITS[0]})) else $error("lane %0d: head address out of step with the list base", LANE);
            if (fill)
                recent_newer <= ~recent_newer;
            for (slot = 0; slot < 2; slot = slot + 1) begin
                if (fill && slot[0] != recent_newer) begin
                    recent_entry[slot] <= stage8_entry;
                    recent_count[slot] <= behind;
                end else if (fill && recent_entry[slot] == stage8_entry) begin
                    recent_count[slot] <= 3'd7;
                end else if (req_valid && req_entry == recent_entry[slot] && recent_count[slot] != 3'd7) begin
                    recent_count[slot] <= recent_count[slot] + 3'd1;
                end
            end
        end
    end

    // a chain ended by an empty allocator keeps the unused prefetch address in its tail entry,
    // which is never read, so that alloc_valid selects only the count
    wire       wipe = clearing | close_entry;
    reg [26:0] new_block;
    reg [2:0]  new_count;

    always @(*) begin
        if (wipe) begin
            new_block = 27'd0;
        end else if (fill) begin
            new_block = alloc_block;
        end else begin
            new_block = current_block;
        end
    end

    always @(*) begin
        if (wipe) begin
            new_count = 3'd0;
        end else if (fill) begin
            new_count = alloc_valid ? 3'd0 : 3'd7;
        end else if (drop) begin
            new_count = 3'd7;
        end else begin
            new_count = current_count + 3'd1;
        end
    end

    wire [30:0] new_tail = {new_block, ~wipe, new_count};

    always @(posedge clk) begin
        result_entry <= stage8_entry;
        result_tail <= new_tail;
        result_full <= slot_write & (current_count == 3'd5);
        result_ended <= drop | overflow;
        older_tail <= result_tail;
        older_full <= result_full;
        older_ended <= result_ended;
    end

    // tail table, read whenever an operation waits, so that the credit check stays off the port B enable
    wire        read_wanted = walking | ~queue_empty | req_valid;
    wire        tail_write = clearing | stage8_valid;
    wire [7:0]  tail_address = clearing ? clear_address : stage8_entry;
    wire [31:0] tail_word = {new_tail[30:4], 1'b0, new_tail[3:0]};

    lb_sram_tail u_tail (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (read_wanted),
        .rd_addr (issue_entry),
        .rd_data (tail_data),
        .wr_en   (tail_write),
        .wr_addr (tail_address),
        .wr_data (tail_word)
    );

    // block memory controls of each tail source: {close, mask half, write, enables}
    // They are decoded ahead of the select, and the older source's are registered from the
    // result source's, so that only a small AND-OR follows the selects into the macro pins.
    wire [5:0] result_control;
    wire [5:0] read_control;
    reg  [5:0] older_control;

    function [5:0] memory_control;
        input [2:0] count;
        input       used;
        input       full;
        input       ended;
        reg         write;
        begin
            write = ~ended & ~full;
            memory_control[5] = used & ~ended;
            memory_control[4] = count[0];
            memory_control[3] = write;
            memory_control[2] = full | (write & (count[2:1] == 2'd2));
            memory_control[1] = full | (write & (count[2:1] == 2'd1));
            memory_control[0] = full | (write & (count[2:1] == 2'd0));
        end
    endfunction

    assign result_control = memory_control(result_tail[2:0], result_tail[3], result_full, result_ended);
    assign read_control = memory_control(read_tail[2:0], read_tail[3], read_full, read_ended);

    always @(posedge clk) begin
        older_control <= result_control;
    end

    wire [4:0] append_control = ({5{append_result}} & result_control[4:0]) | ({5{append_older}} & older_control[4:0]) | ({5{append_read}} & read_control[4:0]);
    wire       close_control = (close_result & result_control[5]) | (close_older & older_control[5]) | (close_read & read_control[5]);

    // slot k sits in half k[0] of block memory k/2
    wire [2:0]  block_enable = append_control[2:0] | {3{close_control}};
    wire        block_write = append_control[3];
    wire [63:0] slot_mask = append_control[4] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    wire [63:0] slot_data = {stage8_pointer, stage8_pointer};
    wire [63:0] block0_data;
    wire [63:0] block1_data;
    wire [63:0] block2_data;

    // one address register per block memory
    // The load enables differ only so that synthesis keeps the three copies apart. Each covers
    // every valid operation in stage 7, so all three hold stage8_entry whenever a macro is enabled.
    reg [7:0] block0_address;
    reg [7:0] block1_address;
    reg [7:0] block2_address;

    always @(posedge clk) begin
        if (stage7_valid) begin
            block0_address <= stage7_entry;
        end
        if (close_busy) begin
            block1_address <= stage7_entry;
        end
        if (stage7_valid | walking) begin
            block2_address <= stage7_entry;
        end
    end

    lb_sram_block u_block0 (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (block_enable[0]),
        .we      (block_write),
        .addr    (block0_address),
        .din     (slot_data),
        .bm      (slot_mask),
        .dout    (block0_data)
    );

    lb_sram_block u_block1 (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (block_enable[1]),
        .we      (block_write),
        .addr    (block1_address),
        .din     (slot_data),
        .bm      (slot_mask),
        .dout    (block1_data)
    );

    lb_sram_block u_block2 (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (block_enable[2]),
        .we      (block_write),
        .addr    (block2_address),
        .din     (slot_data),
        .bm      (slot_mask),
        .dout    (block2_data)
    );

    // events and reports of the operation at this edge
    reg       drop_event;
    reg       overflow_event;
    reg       first_done;
    reg [1:0] first_done_tag;
    reg       used_report;
    reg [7:0] used_report_entry;
    reg       used_report_flag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_event <= 1'b0;
            overflow_event <= 1'b0;
            first_done <= 1'b0;
            first_done_tag <= 2'd0;
            used_report <= 1'b0;
            used_report_entry <= 8'd0;
            used_report_flag <= 1'b0;
        end else begin
            drop_event <= drop;
            overflow_event <= overflow;
            first_done <= append & stage8_first;
            first_done_tag <= stage8_tag;
            used_report <= close_entry;
            used_report_entry <= stage8_entry;
            used_report_flag <= current_used;
            assert (!(stage8_valid && !current_used && current_count != 3'd0)) else $error("lane %0d: unused tail entry with a count", LANE);
        end
    end

    // block waiting one cycle for its read data
    reg        arriving_valid;
    reg [INDEX_WIDTH-1:0] arriving_index;
    reg [26:0] pending_address;
    reg [26:0] pending_next;
    reg        pending_took;
    reg [2:0]  pending_count;
    reg [31:0] pending_slot6;
    reg [INDEX_WIDTH-1:0] oq_write;
    reg [OQ_DEPTH-1:0]    oq_head;
    reg [OQ_DEPTH-1:0]    oq_after;
    // One copy of oq_after for each 32-bit part of the head register: a single register drove 283
    // select gates across the output queue, and its paths set the routed setup slack (run R2n).
    // The copies are kept apart in synthesis.
    (* keep *) reg [OQ_DEPTH-1:0] oq_after_part [0:7];
    integer    copy;
    reg        oq_ready;

    always @(posedge clk) begin
        pending_address <= current_block;
        pending_next <= alloc_block;
        pending_took <= alloc_take;
        pending_count <= fill ? 3'd7 : current_count;
        pending_slot6 <= stage8_pointer;
        arriving_index <= oq_write;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
            arriving_valid <= 1'b0;
            oq_write <= {INDEX_WIDTH{1'b0}};
            oq_head <= {{(OQ_DEPTH-1){1'b0}}, 1'b1};
            oq_after <= {{(OQ_DEPTH-2){1'b0}}, 2'b10};
            for (copy = 0; copy < 8; copy = copy + 1) begin
                oq_after_part[copy] <= {{(OQ_DEPTH-2){1'b0}}, 2'b10};
            end
            oq_ready <= 1'b0;
            oq_count <= 3'd0;
        end else begin
            pending_valid <= block_read;
            arriving_valid <= pending_valid;
            if (pending_valid) begin
                oq_write <= (oq_write == LAST_INDEX) ? {INDEX_WIDTH{1'b0}} : oq_write + 1'b1;
            end
            if (oq_pop) begin
                oq_head <= {oq_head[OQ_DEPTH-2:0], oq_head[OQ_DEPTH-1]};
                oq_after <= {oq_after[OQ_DEPTH-2:0], oq_after[OQ_DEPTH-1]};
                for (copy = 0; copy < 8; copy = copy + 1) begin
                    oq_after_part[copy] <= {oq_after_part[copy][OQ_DEPTH-2:0], oq_after_part[copy][OQ_DEPTH-1]};
                end
            end
            assert (oq_after == {oq_head[OQ_DEPTH-2:0], oq_head[OQ_DEPTH-1]}) else $error("lane %0d: entry behind the head out of step", LANE);
            for (copy = 0; copy < 8; copy = copy + 1) begin
                assert (oq_after_part[copy] == oq_after) else $error("lane %0d: copy %0d of the entry behind the head out of step", LANE, copy);
            end
            oq_ready <= oq_count > {2'b00, oq_pop};
            assert (oq_ready == (oq_count > {2'b00, arriving_valid})) else $error("lane %0d: output-queue valid out of step", LANE);
            oq_count <= oq_count + {2'b00, pending_valid} - {2'b00, oq_pop};
            assert (!(oq_pop && !oq_valid)) else $error("lane %0d: pop from an empty output queue", LANE);
            assert (!(block_read && free_entries == 3'd0)) else $error("lane %0d: full block without an output-queue entry", LANE);
            assert (!(close_start && !idle)) else $error("lane %0d: close started while busy", LANE);
        end
    end

    // output queue entries load their link half one edge before their slot half
    wire [31:0]             pending_link = {pending_took ? pending_next : 27'd0, 1'b0, ~pending_took, pending_count};
    wire [OQ_DEPTH-1:0]     write_position;
    wire [OQ_DEPTH-1:0]     arriving_position;
    wire [27*OQ_DEPTH-1:0]  entry_address;
    wire [256*OQ_DEPTH-1:0] entry_block;

    genvar index;
    genvar part;
    generate
        for (index = 0; index < OQ_DEPTH; index = index + 1) begin : entry
            wire       link_clock;
            wire [2:0] slot_clock;
            reg [26:0] address;
            reg [31:0] link;
            reg [31:0] slot6;
            reg [191:0] slots;

            assign write_position[index] = pending_valid & (oq_write == index);
            assign arriving_position[index] = arriving_valid & (arriving_index == index);

            lb_clock_gate u_link_gate (
                .clk         (clk),
                .enable      (write_position[index]),
                .test_enable (scan_en),
                .gclk        (link_clock)
            );

            // One gate for each block SRAM's 64 bits, which stand in that SRAM's channel: a gate for
            // all 192 bits drove registers spread over 1 mm, and its branches came out up to 2.9 ns
            // late after routing (run R2n).
            for (part = 0; part < 3; part = part + 1) begin : slot
                lb_clock_gate u_slot_gate (
                    .clk         (clk),
                    .enable      (arriving_position[index]),
                    .test_enable (scan_en),
                    .gclk        (slot_clock[part])
                );
            end

            always @(posedge link_clock) begin
                address <= pending_address;
                link <= pending_link;
                slot6 <= pending_slot6;
            end

            always @(posedge slot_clock[0]) begin
                slots[63:0] <= block0_data;
            end

            always @(posedge slot_clock[1]) begin
                slots[127:64] <= block1_data;
            end

            always @(posedge slot_clock[2]) begin
                slots[191:128] <= block2_data;
            end

            assign entry_address[27*index +: 27] = address;
            assign entry_block[256*index +: 256] = {link, slot6, slots};
        end
    endgenerate

    // entry behind the head
    // oq_after is its own one-hot register rather than a rotation of oq_head, so that the wide
    // select below starts at flip-flops that drive nothing else.
    reg  [26:0]         next_address;
    reg  [255:0]        next_block;
    integer             position;
    integer             slice;

    always @(*) begin
        next_address = 27'd0;
        next_block = 256'd0;
        for (position = 0; position < OQ_DEPTH; position = position + 1) begin
            next_address = next_address | ({27{oq_after_part[7][position]}} & entry_address[27*position +: 27]);
            for (slice = 0; slice < 8; slice = slice + 1) begin
                next_block[32*slice +: 32] = next_block[32*slice +: 32]
                    | ({32{oq_after_part[slice][position]}} & entry_block[256*position + 32*slice +: 32]);
            end
        end
    end

    // output queue head, held in its own register
    // A pop loads the entry behind the head. A half written into the entry that is or becomes
    // the head is loaded at the same edge as the entry, so oq_valid keeps its timing and the
    // memory port selects from flip-flops. The head position is written only while the queue
    // is empty, when no pop can come, so oq_pop drives just the two clock gates and the
    // choice of the slot half.
    wire link_at_head = |(write_position & oq_head);
    wire slots_at_head = |(arriving_position & oq_head);
    wire link_direct = |(write_position & (oq_head | oq_after));

    // the slot half arrives one edge after its link half, so its choice is registered then
    wire [OQ_DEPTH-1:0] after_popped = {oq_after[OQ_DEPTH-2:0], oq_after[OQ_DEPTH-1]};
    reg                 slots_direct;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slots_direct <= 1'b0;
        end else if (oq_pop) begin
            slots_direct <= |(write_position & (oq_after | after_popped));
        end else begin
            slots_direct <= link_direct;
        end
    end
    wire head_link_clock;
    wire [2:0] head_slot_clock;

    lb_clock_gate u_head_link_gate (
        .clk         (clk),
        .enable      (link_at_head | oq_pop),
        .test_enable (scan_en),
        .gclk        (head_link_clock)
    );

    // one gate for each block SRAM's part of the head, as for the entries
    generate
        for (part = 0; part < 3; part = part + 1) begin : head_slot
            lb_clock_gate u_head_slot_gate (
                .clk         (clk),
                .enable      (slots_at_head | oq_pop),
                .test_enable (scan_en),
                .gclk        (head_slot_clock[part])
            );
        end
    endgenerate

    reg [26:0]  head_address;
    reg [63:0]  head_link;
    reg [191:0] head_slots;

    always @(posedge head_link_clock) begin
        head_address <= link_direct ? pending_address : next_address;
        head_link <= link_direct ? {pending_link, pending_slot6} : next_block[255:192];
    end

    always @(posedge head_slot_clock[0]) begin
        head_slots[63:0] <= slots_direct ? block0_data : next_block[63:0];
    end

    always @(posedge head_slot_clock[1]) begin
        head_slots[127:64] <= slots_direct ? block1_data : next_block[127:64];
    end

    always @(posedge head_slot_clock[2]) begin
        head_slots[191:128] <= slots_direct ? block2_data : next_block[191:128];
    end

    wire [255:0] head_block = {head_link, head_slots};

    always @(posedge clk) begin
        assert (!(oq_pop && (link_at_head || slots_at_head))) else $error("lane %0d: pop while the head entry is written", LANE);
    end

    assign oq_valid = oq_ready;
    assign oq_addr = head_address;
    assign oq_data = head_block;

    // from a flip-flop, because the walker's request handshake waits on every lane's room
    assign queue_free = queue_space;

    // The parser registers these two, so ahead counts a request of this cycle that may fill
    // and oq_free leaves out this cycle's pop, which comes late from the memory port.
    assign ahead = queue_may_count + issued + {2'b00, req_valid & req_may};
    assign oq_free = free_held;
    assign oq_empty = (oq_count == 3'd0) & ~pending_valid;
    assign close_busy = walking | stage7_valid | stage8_valid | pending_valid;
    assign idle = ~clearing & ~close_busy & (queue_count == 3'd0);
    assign init_done = ~clearing;

    assign used_valid = used_report;
    assign used_entry = used_report_entry;
    assign used_flag = used_report_flag;
    assign ev_overflow = overflow_event;
    assign ev_drop = drop_event;
    assign first_written = first_done;
    assign first_tag = first_done_tag;

endmodule
