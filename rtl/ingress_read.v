// Ingress FIFO read side

module ingress_read (
    input  wire       clk,
    input  wire       reset_n,
    input  wire [3:0] write_line_gray,
    input  wire [3:0] drop_toggle,
    input  wire [127:0] line_drops,
    output reg  [3:0] read_line_gray,
    input  wire       read_enable,
    output reg  [3:0] read_lines,
    output reg  [15:0] read_drops,
    output reg        read_flush,
    output reg  [3:0] drop_event,
    output wire       ram_read_enable,
    output wire [6:0] ram_read_address
);

    // Synchronize the write line pointer
    wire [3:0] write_line_sync;

    sync_cell #(
        .STAGES (3),
        .WIDTH  (4)
    ) u_write_line_sync (
        .clk     (clk),
        .reset_n (reset_n),
        .d       (write_line_gray),
        .q       (write_line_sync)
    );

    wire [3:0] write_line;

    assign write_line[3] = write_line_sync[3];
    assign write_line[2] = write_line[3] ^ write_line_sync[2];
    assign write_line[1] = write_line[2] ^ write_line_sync[1];
    assign write_line[0] = write_line[1] ^ write_line_sync[0];

    // Step the read pointer one beat per read
    reg  [3:0] read_line;
    reg  [3:0] read_beat;

    always @(posedge clk) begin
        if (!reset_n) begin
            read_line <= 4'd0;
            read_beat <= 4'd0;
        end else if (read_enable) begin
            read_beat <= read_beat + 4'd1;
            if (read_beat == 4'd15)
                read_line <= read_line + 4'd1;
        end
    end

    assign ram_read_enable = read_enable;
    assign ram_read_address = {read_line[2:0], read_beat};

    // Count whole lines held
    always @(posedge clk) begin
        if (!reset_n)
            read_lines <= 4'd0;
        else
            read_lines <= write_line - read_line;
    end

    // Take the drop count of the head line once the line is published
    always @(posedge clk) begin
        if (write_line != read_line)
            read_drops <= line_drops[16*read_line[2:0] +: 16];
    end

    // Return read lines to the write side
    always @(posedge clk) begin
        if (!reset_n)
            read_line_gray <= 4'd0;
        else
            read_line_gray <= read_line ^ (read_line >> 1);
    end

    // Tell the line writer that the FIFO is being emptied
    always @(posedge clk) begin
        read_flush <= !reset_n;
    end

    // Turn drop toggles into pulses
    wire [3:0] drop_sync;
    reg  [3:0] drop_seen;

    sync_cell #(
        .STAGES (3),
        .WIDTH  (4)
    ) u_drop_sync (
        .clk     (clk),
        .reset_n (reset_n),
        .d       (drop_toggle),
        .q       (drop_sync)
    );

    always @(posedge clk) begin
        if (!reset_n) begin
            drop_seen <= 4'd0;
            drop_event <= 4'd0;
        end else begin
            drop_seen <= drop_sync;
            drop_event <= drop_sync ^ drop_seen;
        end
    end

endmodule
