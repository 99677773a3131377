// Line writer

module line_writer (
    input  wire         clk,
    input  wire         reset_n,
    output wire         read_enable,
    input  wire [127:0] read_data,
    input  wire [3:0]   read_lines,
    input  wire [15:0]  read_drops,
    input  wire         read_flush,
    input  wire [7:0]   line_written,
    input  wire [15:0]  line_base,
    input  wire [5:0]   window,
    output reg  [127:0] beat_data,
    output reg          beat_valid,
    output reg  [1:0]   beat_partition,
    output reg          beat_macro,
    output reg          beat_half,
    output reg  [5:0]   beat_index,
    output reg  [15:0]  lines_complete,
    output reg  [63:0]  lines_lost,
    output reg          fifo_high
);

    // Register the write reports of the partitions
    reg  [7:0]  written;

    always @(posedge clk) begin
        if (!reset_n)
            written <= 8'd0;
        else
            written <= line_written;
    end

    // Check the window for line n, where n is the count of complete lines
    wire [15:0] distance = lines_complete - line_base;
    wire [5:0]  limit = (window == 6'd0) ? 6'd63 : 6'd0 - window;
    reg         window_open;
    reg         window_stale;

    always @(posedge clk) begin
        if (!reset_n)
            window_open <= 1'b0;
        else
            window_open <= (distance[15:6] == 10'd0) && (distance[5:0] <= limit);
    end

    // Start a line once the previous one is written everywhere
    reg         line_active;
    reg         line_sent;
    reg  [7:0]  pending;
    reg         sending;
    reg  [3:0]  send_beat;

    reg         drops_taken;
    reg  [15:0] drops_left;

    wire        head_free = !line_active && (pending == 8'd0) && (read_lines != 4'd0) && !read_flush;
    wire        take_drops = head_free && !drops_taken;
    wire        step = head_free && drops_taken && window_open && !window_stale;
    wire        skip = step && (drops_left != 16'd0);
    wire        start = step && (drops_left == 16'd0);

    // Take the count of lines dropped ahead of the head line
    always @(posedge clk) begin
        if (!reset_n || read_flush)
            drops_taken <= 1'b0;
        else if (take_drops)
            drops_taken <= 1'b1;
        else if (start)
            drops_taken <= 1'b0;
    end

    always @(posedge clk) begin
        if (take_drops)
            drops_left <= read_drops;
        else if (skip)
            drops_left <= drops_left - 16'd1;
    end

    // Read one beat per cycle
    always @(posedge clk) begin
        if (!reset_n) begin
            sending <= 1'b0;
            send_beat <= 4'd0;
        end else if (start) begin
            sending <= 1'b1;
            send_beat <= 4'd0;
        end else if (sending) begin
            sending <= !read_flush && (send_beat != 4'd15);
            send_beat <= send_beat + 4'd1;
        end
    end

    assign read_enable = sending;

    // Track the read in flight
    reg         fetch_valid;
    reg  [3:0]  fetch_beat;

    always @(posedge clk) begin
        if (!reset_n)
            fetch_valid <= 1'b0;
        else
            fetch_valid <= sending && !read_flush;
    end

    always @(posedge clk) begin
        fetch_beat <= send_beat;
    end

    // Drop beats once the FIFO is emptied by a pixel-side reset
    wire        send = fetch_valid && !read_flush;

    // Send the beat down the broadcast path
    always @(posedge clk) begin
        if (!reset_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= send;
    end

    always @(posedge clk) begin
        if (fetch_valid) begin
            beat_data <= read_data;
            beat_partition <= fetch_beat[3:2];
            beat_macro <= fetch_beat[1];
            beat_half <= fetch_beat[0];
            beat_index <= lines_complete[5:0];
        end
    end

    // Expect a report from each macro that got both halves
    wire [7:0]  expected = (send && fetch_beat[0]) ? (8'd1 << fetch_beat[3:1]) : 8'd0;

    always @(posedge clk) begin
        if (!reset_n)
            pending <= 8'd0;
        else
            pending <= (pending & ~written) | expected;
    end

    // Complete the line when every macro has reported it
    wire        last_sent = send && (fetch_beat == 4'd15);
    wire        complete = line_active && line_sent && (pending == 8'd0);
    wire        abandon = line_active && !line_sent && read_flush;

    always @(posedge clk) begin
        if (!reset_n) begin
            line_active <= 1'b0;
            line_sent <= 1'b0;
        end else if (start) begin
            line_active <= 1'b1;
            line_sent <= 1'b0;
        end else if (complete || abandon) begin
            line_active <= 1'b0;
            line_sent <= 1'b0;
        end else if (last_sent) begin
            line_sent <= 1'b1;
        end
    end

    // Count a skipped line as complete
    always @(posedge clk) begin
        if (!reset_n)
            lines_complete <= 16'd0;
        else if (complete || skip)
            lines_complete <= lines_complete + 16'd1;
    end

    // Mark the ring position of a skipped line lost until a line is written there
    wire [63:0] position = 64'd1 << lines_complete[5:0];

    always @(posedge clk) begin
        if (!reset_n)
            lines_lost <= 64'd0;
        else if (skip)
            lines_lost <= lines_lost | position;
        else if (start)
            lines_lost <= lines_lost & ~position;
    end

    // Wait a cycle for the window check of the new line number
    always @(posedge clk) begin
        if (!reset_n)
            window_stale <= 1'b0;
        else
            window_stale <= complete || skip;
    end

    // Report a FIFO that holds four lines or more while lines can still be written
    // A stall cannot help while the window holds the writer, and it would keep
    // the program from the line wait that opens the window.
    always @(posedge clk) begin
        if (!reset_n)
            fifo_high <= 1'b0;
        else
            fifo_high <= (read_lines[3] || read_lines[2]) && (line_active || window_open);
    end

endmodule
