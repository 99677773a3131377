// Ingress FIFO write side

module ingress_write (
    input  wire         clk,
    input  wire         reset_n,
    input  wire [127:0] pixel_data,
    input  wire         pixel_valid,
    input  wire         pixel_first,
    input  wire [3:0]   read_line_gray,
    output reg  [3:0]   write_line_gray,
    output reg  [3:0]   drop_toggle,
    output reg  [127:0] line_drops,
    output wire         ram_write_enable,
    output wire [6:0]   ram_write_address,
    output wire [127:0] ram_write_data
);

    localparam [1:0] STATE_IDLE    = 2'd0;
    localparam [1:0] STATE_OPEN    = 2'd1;
    localparam [1:0] STATE_DONE    = 2'd2;
    localparam [1:0] STATE_DISCARD = 2'd3;

    localparam DROP_FULL   = 0;
    localparam DROP_EARLY  = 1;
    localparam DROP_LONG   = 2;
    localparam DROP_ORPHAN = 3;

    // Register the pixel inputs
    reg  [127:0] beat_data;
    reg          beat_valid;
    reg          beat_first;

    always @(posedge clk) begin
        beat_data <= pixel_data;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            beat_valid <= 1'b0;
            beat_first <= 1'b0;
        end else begin
            beat_valid <= pixel_valid;
            beat_first <= pixel_first;
        end
    end

    // Synchronize the read line pointer
    wire [3:0]   read_line_sync;

    sync_cell #(
        .STAGES (2),
        .WIDTH  (4)
    ) u_read_line_sync (
        .clk     (clk),
        .reset_n (reset_n),
        .d       (read_line_gray),
        .q       (read_line_sync)
    );

    wire [3:0]   read_line;

    assign read_line[3] = read_line_sync[3];
    assign read_line[2] = read_line[3] ^ read_line_sync[2];
    assign read_line[1] = read_line[2] ^ read_line_sync[1];
    assign read_line[0] = read_line[1] ^ read_line_sync[0];

    // Check for a free line
    reg  [1:0]   state;
    reg  [3:0]   beat;
    reg  [3:0]   write_line;

    wire [3:0]   lines_used = write_line - read_line;
    wire         full = lines_used >= 4'd8;

    // Classify the beat
    wire         open = state == STATE_OPEN;
    wire         start = beat_valid && beat_first && (open || !full);
    wire         append = beat_valid && !beat_first && open;
    wire         commit = append && (beat == 4'd15);

    wire [3:0]   drop;

    assign drop[DROP_FULL]   = beat_valid && beat_first && !open && full;
    assign drop[DROP_EARLY]  = beat_valid && beat_first && open;
    assign drop[DROP_LONG]   = beat_valid && !beat_first && (state == STATE_DONE);
    assign drop[DROP_ORPHAN] = beat_valid && !beat_first && (state == STATE_IDLE);

    // Step the line state
    always @(posedge clk) begin
        if (!reset_n) begin
            state <= STATE_IDLE;
            beat <= 4'd0;
            write_line <= 4'd0;
        end else begin
            if (start) begin
                state <= STATE_OPEN;
                beat <= 4'd1;
            end else if (commit) begin
                state <= STATE_DONE;
                beat <= 4'd0;
                write_line <= write_line + 4'd1;
            end else if (append) begin
                beat <= beat + 4'd1;
            end else if (drop != 4'd0) begin
                state <= STATE_DISCARD;
            end
        end
    end

    // Publish committed lines
    always @(posedge clk) begin
        if (!reset_n)
            write_line_gray <= 4'd0;
        else
            write_line_gray <= write_line ^ (write_line >> 1);
    end

    // Count the lines dropped since the last commit
    // The count is as wide as the line numbers, so a run of any length keeps
    // the numbering of every block alike.
    reg  [15:0]  drop_count;

    wire         line_dropped = drop[DROP_FULL] || drop[DROP_EARLY];

    always @(posedge clk) begin
        if (!reset_n)
            drop_count <= 16'd0;
        else if (commit)
            drop_count <= 16'd0;
        else if (line_dropped)
            drop_count <= drop_count + 16'd1;
    end

    // Store the count beside the committed line
    // The entry is written in the same edge as the line pointer, one clk_pix
    // cycle ahead of the Gray pointer, so it is stable before the read side
    // can see the line.
    // Each entry has a constant place, so that no write selects bits by a
    // variable offset.
    integer entry;

    always @(posedge clk) begin
        for (entry = 0; entry < 8; entry = entry + 1) begin
            if (commit && (write_line[2:0] == entry[2:0]))
                line_drops[16*entry +: 16] <= drop_count;
        end
    end

    // Toggle one line per drop cause
    always @(posedge clk) begin
        if (!reset_n)
            drop_toggle <= 4'd0;
        else
            drop_toggle <= drop_toggle ^ drop;
    end

    // Write the beat at the local pointer
    assign ram_write_enable = start || append;
    assign ram_write_address = {write_line[2:0], start ? 4'd0 : beat};
    assign ram_write_data = beat_data;

endmodule
