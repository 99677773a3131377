// Pixel ingress FIFO

module ingress_fifo (
    input  wire         clk_pix,
    input  wire         pix_reset_n,
    input  wire         clk_core,
    input  wire         core_reset_n,
    input  wire [127:0] pixel_data,
    input  wire         pixel_valid,
    input  wire         pixel_first,
    input  wire         read_enable,
    output wire [127:0] read_data,
    output wire [3:0]   read_lines,
    output wire [15:0]  read_drops,
    output wire         read_flush,
    output wire [3:0]   drop_event
);

    // Hold the write side while either domain is in reset
    wire         core_reset_pix_n;

    reset_sync #(
        .STAGES (2)
    ) u_core_reset_pix (
        .clk         (clk_pix),
        .rst_n_async (core_reset_n),
        .rst_n_sync  (core_reset_pix_n)
    );

    // Let the write reset act synchronously here and asynchronously in the read side's synchronizer
    /* verilator lint_off SYNCASYNCNET */
    wire         write_reset_n = pix_reset_n && core_reset_pix_n;
    /* verilator lint_on SYNCASYNCNET */

    // Hold the read side until the write side has left reset
    wire         write_reset_core_n;

    reset_sync #(
        .STAGES (3)
    ) u_write_reset_core (
        .clk         (clk_core),
        .rst_n_async (write_reset_n),
        .rst_n_sync  (write_reset_core_n)
    );

    wire         read_reset_n = core_reset_n && write_reset_core_n;

    // Write side
    wire [3:0]   write_line_gray;
    wire [3:0]   read_line_gray;
    wire [3:0]   drop_toggle;
    wire [127:0] line_drops;
    wire         ram_write_enable;
    wire [6:0]   ram_write_address;
    wire [127:0] ram_write_data;

    ingress_write u_write (
        .clk               (clk_pix),
        .reset_n           (write_reset_n),
        .pixel_data        (pixel_data),
        .pixel_valid       (pixel_valid),
        .pixel_first       (pixel_first),
        .read_line_gray    (read_line_gray),
        .write_line_gray   (write_line_gray),
        .drop_toggle       (drop_toggle),
        .line_drops        (line_drops),
        .ram_write_enable  (ram_write_enable),
        .ram_write_address (ram_write_address),
        .ram_write_data    (ram_write_data)
    );

    // Read side
    wire         ram_read_enable;
    wire [6:0]   ram_read_address;

    ingress_read u_read (
        .clk              (clk_core),
        .reset_n          (read_reset_n),
        .write_line_gray  (write_line_gray),
        .drop_toggle      (drop_toggle),
        .line_drops       (line_drops),
        .read_line_gray   (read_line_gray),
        .read_enable      (read_enable),
        .read_lines       (read_lines),
        .read_drops       (read_drops),
        .read_flush       (read_flush),
        .drop_event       (drop_event),
        .ram_read_enable  (ram_read_enable),
        .ram_read_address (ram_read_address)
    );

    // Storage, low and high halves of the beat
    fifo_ram u_ram_low (
        .write_clk     (clk_pix),
        .write_enable  (ram_write_enable),
        .write_address (ram_write_address),
        .write_data    (ram_write_data[63:0]),
        .read_clk      (clk_core),
        .read_enable   (ram_read_enable),
        .read_address  (ram_read_address),
        .read_data     (read_data[63:0])
    );

    fifo_ram u_ram_high (
        .write_clk     (clk_pix),
        .write_enable  (ram_write_enable),
        .write_address (ram_write_address),
        .write_data    (ram_write_data[127:64]),
        .read_clk      (clk_core),
        .read_enable   (ram_read_enable),
        .read_address  (ram_read_address),
        .read_data     (read_data[127:64])
    );

endmodule
