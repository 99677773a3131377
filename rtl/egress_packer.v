// Egress packer

module egress_packer (
    input  wire         clk,
    input  wire         reset_n,
    input  wire [3:0]   capture_valid,
    input  wire [511:0] capture_data,
    input  wire [63:0]  capture_flags,
    input  wire         out_issue,
    input  wire [15:0]  out_line,
    input  wire [5:0]   window,
    input  wire [63:0]  lines_lost,
    output reg  [127:0] egress_data,
    output reg  [15:0]  egress_keep,
    output reg          egress_last,
    output reg          egress_valid,
    input  wire         egress_ready,
    output reg          set_free
);

    localparam QUEUE_DEPTH = 8;

    genvar s;
    genvar q;
    genvar i;
    genvar j;

    // Record the line base of each set in issue order
    reg  [1:0]    issue_slot;
    reg  [63:0]   store_line;

    always @(posedge clk) begin
        if (!reset_n)
            issue_slot <= 2'd0;
        else if (out_issue)
            issue_slot <= issue_slot + 2'd1;
    end

    // Find lost ring positions inside the window at issue
    wire [5:0]    window_lines = (window == 6'd0) ? 6'd1 : window;
    wire [63:0]   window_lost;

    generate
        for (i = 0; i < 64; i = i + 1) begin : gen_window
            wire [5:0] back = out_line[5:0] - i;
            assign window_lost[i] = lines_lost[i] && (back < window_lines);
        end
    endgenerate

    reg  [3:0]    store_lost;

    generate
        for (s = 0; s < 4; s = s + 1) begin : gen_line
            always @(posedge clk) begin
                if (out_issue && (issue_slot == s)) begin
                    store_line[16*s +: 16] <= out_line;
                    store_lost[s] <= |window_lost;
                end
            end
        end
    endgenerate

    // Store each partition's capture in its own slot order
    reg  [7:0]    capture_slot;
    reg  [2047:0] store_data;
    reg  [255:0]  store_flags;
    reg  [15:0]   store_nonzero;
    reg  [15:0]   store_filled;
    wire [15:0]   capture_write;
    wire [15:0]   set_release;

    generate
        for (q = 0; q < 4; q = q + 1) begin : gen_capture_slot
            always @(posedge clk) begin
                if (!reset_n)
                    capture_slot[2*q +: 2] <= 2'd0;
                else if (capture_valid[q])
                    capture_slot[2*q +: 2] <= capture_slot[2*q +: 2] + 2'd1;
            end
        end

        for (s = 0; s < 4; s = s + 1) begin : gen_slot
            for (q = 0; q < 4; q = q + 1) begin : gen_part
                assign capture_write[4*s+q] = capture_valid[q] && (capture_slot[2*q +: 2] == s);

                always @(posedge clk) begin
                    if (capture_write[4*s+q]) begin
                        store_data[128*(4*s+q) +: 128] <= capture_data[128*q +: 128];
                        store_flags[16*(4*s+q) +: 16] <= capture_flags[16*q +: 16];
                        store_nonzero[4*s+q] <= capture_flags[16*q +: 16] != 16'd0;
                    end
                end

                always @(posedge clk) begin
                    if (!reset_n)
                        store_filled[4*s+q] <= 1'b0;
                    else if (capture_write[4*s+q])
                        store_filled[4*s+q] <= 1'b1;
                    else if (set_release[4*s+q])
                        store_filled[4*s+q] <= 1'b0;
                end
            end
        end
    endgenerate

    // Issue a header token, then one token per partition with flags
    reg  [1:0]    read_slot;
    reg           set_active;
    reg  [3:0]    remaining;
    reg  [3:0]    credits;

    wire [3:0]    slot_filled = store_filled[4*read_slot +: 4];
    wire [3:0]    slot_nonzero = store_nonzero[4*read_slot +: 4];
    wire [3:0]    pick = remaining & (~remaining + 4'd1);
    wire [3:0]    left = remaining & ~pick;
    wire [1:0]    pick_index = {pick[3] || pick[2], pick[3] || pick[1]};

    wire          header_last = slot_nonzero == 4'd0;
    wire          part_last = left == 4'd0;
    wire          issue_header = !set_active && (slot_filled == 4'b1111) && (credits != 4'd0);
    wire          issue_part = set_active && (credits >= (part_last ? 4'd2 : 4'd1));
    wire          issue_last = issue_header ? header_last : part_last;
    wire          issue_double = issue_part && part_last;
    wire          set_done = (issue_header && header_last) || (issue_part && part_last);

    assign set_release = set_done ? (16'hf << (4*read_slot)) : 16'd0;

    always @(posedge clk) begin
        if (!reset_n) begin
            read_slot <= 2'd0;
            set_active <= 1'b0;
            remaining <= 4'd0;
        end else if (set_done) begin
            read_slot <= read_slot + 2'd1;
            set_active <= 1'b0;
            remaining <= 4'd0;
        end else if (issue_header) begin
            set_active <= 1'b1;
            remaining <= slot_nonzero;
        end else if (issue_part) begin
            remaining <= left;
        end
    end

    // Pass the token to the select stage
    reg           select_valid;
    reg           select_header;
    reg           select_last;
    reg           select_double;
    reg  [1:0]    select_slot;
    reg  [1:0]    select_part;

    always @(posedge clk) begin
        if (!reset_n)
            select_valid <= 1'b0;
        else
            select_valid <= issue_header || issue_part;
    end

    always @(posedge clk) begin
        select_header <= issue_header;
        select_last <= issue_last;
        select_double <= issue_double;
        select_slot <= read_slot;
        select_part <= pick_index;
    end

    // Select the partition bytes or form the header
    wire [127:0]  part_data = store_data[128*{select_slot, select_part} +: 128];
    wire [15:0]   part_flags = store_flags[16*{select_slot, select_part} +: 16];
    wire [63:0]   set_flags = store_flags[64*select_slot +: 64];
    wire [15:0]   set_line = store_line[16*select_slot +: 16];
    wire          set_lost = store_lost[select_slot];

    reg           count_valid;
    reg           count_header;
    reg           count_last;
    reg           count_double;
    reg  [127:0]  count_bytes;
    reg  [15:0]   count_flags;

    always @(posedge clk) begin
        if (!reset_n)
            count_valid <= 1'b0;
        else
            count_valid <= select_valid;
    end

    always @(posedge clk) begin
        count_header <= select_header;
        count_last <= select_last;
        count_double <= select_double;
        count_bytes <= select_header ? {47'd0, set_lost, set_line, set_flags} : part_data;
        count_flags <= part_flags;
    end

    // Count the flagged bytes ahead of each byte
    wire [79:0]   position;

    assign position[4:0] = 5'd0;

    generate
        for (i = 1; i < 16; i = i + 1) begin : gen_position
            assign position[5*i +: 5] = position[5*(i-1) +: 5] + {4'd0, count_flags[i-1]};
        end
    endgenerate

    wire [4:0]    flagged = position[75 +: 5] + {4'd0, count_flags[15]};

    reg           pack_valid;
    reg           pack_header;
    reg           pack_last;
    reg           pack_double;
    reg  [127:0]  pack_bytes;
    reg  [15:0]   pack_flags;
    reg  [63:0]   pack_position;
    reg  [4:0]    pack_count;

    always @(posedge clk) begin
        if (!reset_n)
            pack_valid <= 1'b0;
        else
            pack_valid <= count_valid;
    end

    always @(posedge clk) begin
        pack_header <= count_header;
        pack_last <= count_last;
        pack_double <= count_double;
        pack_bytes <= count_bytes;
        pack_flags <= count_flags;
        pack_count <= count_header ? 5'd16 : flagged;
    end

    generate
        for (i = 0; i < 16; i = i + 1) begin : gen_position_register
            always @(posedge clk) begin
                pack_position[4*i +: 4] <= position[5*i +: 4];
            end
        end
    endgenerate

    // Move each flagged byte to its position in the stream
    wire [127:0]  compact;

    generate
        for (j = 0; j < 16; j = j + 1) begin : gen_compact
            wire [127:0] candidate;

            for (i = 0; i < 16; i = i + 1) begin : gen_source
                if (i < j) begin : gen_none
                    assign candidate[8*i +: 8] = 8'd0;
                end else begin : gen_move
                    wire hit = pack_flags[i] && (pack_position[4*i +: 4] == j);
                    assign candidate[8*i +: 8] = pack_bytes[8*i +: 8] & {8{hit}};
                end
            end

            assign compact[8*j +: 8] = candidate[0 +: 8] | candidate[8 +: 8] | candidate[16 +: 8] | candidate[24 +: 8]
                                     | candidate[32 +: 8] | candidate[40 +: 8] | candidate[48 +: 8] | candidate[56 +: 8]
                                     | candidate[64 +: 8] | candidate[72 +: 8] | candidate[80 +: 8] | candidate[88 +: 8]
                                     | candidate[96 +: 8] | candidate[104 +: 8] | candidate[112 +: 8] | candidate[120 +: 8];
        end
    endgenerate

    reg           merge_valid;
    reg           merge_header;
    reg           merge_last;
    reg           merge_double;
    reg  [127:0]  merge_bytes;
    reg  [4:0]    merge_count;

    always @(posedge clk) begin
        if (!reset_n)
            merge_valid <= 1'b0;
        else
            merge_valid <= pack_valid;
    end

    always @(posedge clk) begin
        merge_header <= pack_header;
        merge_last <= pack_last;
        merge_double <= pack_double;
        merge_bytes <= pack_header ? pack_bytes : compact;
        merge_count <= pack_count;
    end

    // Append the bytes to the accumulator behind the bytes it holds
    reg  [127:0]  held_bytes;
    reg  [3:0]    held_count;
    reg  [15:0]   held_mask;

    wire [255:0]  doubled = {merge_bytes, merge_bytes};
    wire [127:0]  rotated = doubled[128 - 8*held_count +: 128];
    wire [4:0]    total = {1'b0, held_count} + merge_count;
    wire [127:0]  joined;
    wire [127:0]  wrapped;

    generate
        for (j = 0; j < 16; j = j + 1) begin : gen_join
            assign joined[8*j +: 8] = held_mask[j] ? held_bytes[8*j +: 8] : rotated[8*j +: 8];
            assign wrapped[8*j +: 8] = held_mask[j] ? rotated[8*j +: 8] : 8'd0;
        end
    endgenerate

    wire          append = merge_valid && !merge_header;
    wire          overflow = total[4];
    wire          remainder = total[3:0] != 4'd0;

    // Form up to two beats
    wire          first_valid = merge_valid && (merge_header || overflow || merge_last);
    wire [127:0]  first_data = merge_header ? merge_bytes : joined;
    wire [4:0]    first_count = (merge_header || overflow) ? 5'd16 : total;
    wire          first_last = merge_last && !(append && overflow && remainder);
    wire          second_valid = append && merge_last && overflow && remainder;

    always @(posedge clk) begin
        if (!reset_n) begin
            held_bytes <= 128'd0;
            held_count <= 4'd0;
            held_mask <= 16'd0;
        end else if (append) begin
            if (merge_last) begin
                held_bytes <= 128'd0;
                held_count <= 4'd0;
                held_mask <= 16'd0;
            end else begin
                held_bytes <= overflow ? wrapped : joined;
                held_count <= total[3:0];
                held_mask <= ~(16'hffff << total[3:0]);
            end
        end
    end

    // Queue the beats for the port
    reg  [133:0]  queue [0:QUEUE_DEPTH-1];
    reg  [2:0]    queue_write;
    reg  [2:0]    queue_read;
    reg  [3:0]    queue_level;

    wire          queue_pop = (queue_level != 4'd0) && (!egress_valid || egress_ready);
    wire [1:0]    queue_push = {1'b0, first_valid} + {1'b0, second_valid};
    wire [2:0]    queue_next = queue_write + 3'd1;

    generate
        for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin : gen_queue
            always @(posedge clk) begin
                if (first_valid && (queue_write == i))
                    queue[i] <= {first_last, first_count, first_data};
                else if (second_valid && (queue_next == i))
                    queue[i] <= {1'b1, 1'b0, total[3:0], wrapped};
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n) begin
            queue_write <= 3'd0;
            queue_read <= 3'd0;
            queue_level <= 4'd0;
        end else begin
            queue_write <= queue_write + {1'b0, queue_push};
            queue_read <= queue_read + {2'd0, queue_pop};
            queue_level <= queue_level + {2'd0, queue_push} - {3'd0, queue_pop};
        end
    end

    // Reserve queue entries for every token in flight. The last partition of a set
    // reserves two, because it can complete a full beat and flush a partial one.
    wire [1:0]    reserved = !(issue_header || issue_part) ? 2'd0 : (issue_double ? 2'd2 : 2'd1);
    wire [1:0]    returned = !merge_valid ? 2'd0 : (merge_double ? 2'd2 : 2'd1) - queue_push;

    always @(posedge clk) begin
        if (!reset_n)
            credits <= QUEUE_DEPTH;
        else
            credits <= credits - {2'd0, reserved} + {2'd0, returned} + {3'd0, queue_pop};
    end

    // Drive the port from the head of the queue
    wire [133:0]  head = queue[queue_read];
    wire [4:0]    head_count = head[132:128];

    always @(posedge clk) begin
        if (!reset_n) begin
            egress_valid <= 1'b0;
        end else if (queue_pop) begin
            egress_valid <= 1'b1;
        end else if (egress_ready) begin
            egress_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (queue_pop)
            egress_data <= head[127:0];
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            egress_keep <= 16'd0;
            egress_last <= 1'b0;
        end else if (queue_pop) begin
            egress_keep <= ~(16'hffff << head_count);
            egress_last <= head[133];
        end
    end

    // Return the set after its last beat
    always @(posedge clk) begin
        if (!reset_n)
            set_free <= 1'b0;
        else
            set_free <= egress_valid && egress_ready && egress_last;
    end

endmodule
