// Register port

module reg_port (
    input  wire        clk_reg,
    input  wire        reg_reset_n,
    input  wire        clk_core,
    input  wire        core_reset_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    output reg         csr_req,
    output reg         csr_write,
    output reg  [7:0]  csr_addr,
    output reg  [31:0] csr_wdata,
    input  wire [31:0] csr_rdata
);

    localparam [1:0] STATE_IDLE    = 2'd0;
    localparam [1:0] STATE_WAIT    = 2'd1;
    localparam [1:0] STATE_RELEASE = 2'd2;

    // Hold the register side while either domain is in reset
    wire        core_reset_reg_n;

    reset_sync #(
        .STAGES (2)
    ) u_core_reset_reg (
        .clk         (clk_reg),
        .rst_n_async (core_reset_n),
        .rst_n_sync  (core_reset_reg_n)
    );

    // Let each side's reset act synchronously there and asynchronously in the other side's synchronizer
    /* verilator lint_off SYNCASYNCNET */
    wire        request_reset_n = reg_reset_n && core_reset_reg_n;
    /* verilator lint_on SYNCASYNCNET */

    // Hold the core side until the register side has left reset
    wire        request_reset_core_n;

    reset_sync #(
        .STAGES (3)
    ) u_request_reset_core (
        .clk         (clk_core),
        .rst_n_async (request_reset_n),
        .rst_n_sync  (request_reset_core_n)
    );

    /* verilator lint_off SYNCASYNCNET */
    wire        access_reset_n = core_reset_n && request_reset_core_n;
    /* verilator lint_on SYNCASYNCNET */

    // Take requests only once the core side has left reset too
    wire        core_ready;

    reset_sync #(
        .STAGES (2)
    ) u_core_ready (
        .clk         (clk_reg),
        .rst_n_async (access_reset_n),
        .rst_n_sync  (core_ready)
    );

    // Register the request
    reg         request;

    always @(posedge clk_reg) begin
        if (!request_reset_n)
            request <= 1'b0;
        else
            request <= reg_req;
    end

    // Run the handshake on the register side
    reg  [1:0]  state;
    reg         request_toggle;
    reg         hold_write;
    reg  [7:0]  hold_addr;
    reg  [31:0] hold_wdata;
    wire        acknowledge_sync;
    reg         acknowledge_seen;
    reg  [31:0] answer_rdata;

    wire        take = (state == STATE_IDLE) && request && core_ready;
    wire        answer = (state == STATE_WAIT) && (acknowledge_sync != acknowledge_seen);

    always @(posedge clk_reg) begin
        if (!request_reset_n) begin
            state <= STATE_IDLE;
            request_toggle <= 1'b0;
        end else if (take) begin
            state <= STATE_WAIT;
            request_toggle <= !request_toggle;
        end else if (answer) begin
            state <= STATE_RELEASE;
        end else if ((state == STATE_RELEASE) && !request) begin
            state <= STATE_IDLE;
        end
    end

    // Hold the fields without a reset
    // A reset from the other side asserts at a time unrelated to clk_core,
    // which samples these fields, so they change only when a request is taken.
    always @(posedge clk_reg) begin
        if (take) begin
            hold_write <= reg_write;
            hold_addr <= reg_addr;
            hold_wdata <= reg_wdata;
        end
    end

    // Acknowledge for one cycle with the read data
    // request_reset_n asserts at a time unrelated to clk_reg when the core
    // side resets, so only the acknowledge takes it. The read data takes it
    // through a synchronizer on clk_reg, so that an acknowledge in the edge
    // that meets the assertion carries the whole read data.
    reg  [1:0]  rdata_reset_chain;

    always @(posedge clk_reg) begin
        rdata_reset_chain <= {rdata_reset_chain[0], request_reset_n};
    end

    wire        rdata_reset_n = rdata_reset_chain[1];

    always @(posedge clk_reg) begin
        if (!request_reset_n) begin
            reg_ack <= 1'b0;
            acknowledge_seen <= 1'b0;
        end else begin
            reg_ack <= answer;
            acknowledge_seen <= acknowledge_sync;
        end
    end

    always @(posedge clk_reg) begin
        if (!rdata_reset_n)
            reg_rdata <= 32'd0;
        else if (answer)
            reg_rdata <= answer_rdata;
    end

    // Pass the request toggle to the core side
    wire        request_sync;
    reg         request_seen;
    reg         acknowledge_toggle;

    sync_cell #(
        .STAGES (3),
        .WIDTH  (1)
    ) u_request_sync (
        .clk     (clk_core),
        .reset_n (access_reset_n),
        .d       (request_toggle),
        .q       (request_sync)
    );

    // Make the access with the held fields, which are stable by now
    // access_reset_n asserts at a time unrelated to clk_core when the
    // register side resets, while the registers stay out of reset. Only the
    // request bit takes it, so the edge that meets the assertion makes the
    // access whole or not at all; the fields load without a reset.
    wire        access = request_sync != request_seen;

    always @(posedge clk_core) begin
        if (!access_reset_n) begin
            request_seen <= 1'b0;
            csr_req <= 1'b0;
        end else begin
            request_seen <= request_sync;
            csr_req <= access;
        end
    end

    always @(posedge clk_core) begin
        if (access) begin
            csr_write <= hold_write;
            csr_addr <= hold_addr;
            csr_wdata <= hold_wdata;
        end
    end

    // Return the read data and the acknowledge toggle
    // The read data loads without a reset, since clk_reg may sample it in
    // the edge at which a reset asserts here.
    always @(posedge clk_core) begin
        if (!access_reset_n)
            acknowledge_toggle <= 1'b0;
        else if (csr_req)
            acknowledge_toggle <= !acknowledge_toggle;
    end

    always @(posedge clk_core) begin
        if (csr_req)
            answer_rdata <= csr_write ? 32'd0 : csr_rdata;
    end

    sync_cell #(
        .STAGES (2),
        .WIDTH  (1)
    ) u_acknowledge_sync (
        .clk     (clk_reg),
        .reset_n (request_reset_n),
        .d       (acknowledge_toggle),
        .q       (acknowledge_sync)
    );

endmodule
