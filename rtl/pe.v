// Processing element

module pe (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire [35:0] operation,
    input  wire [7:0]  west_near,
    input  wire [7:0]  west_far,
    input  wire [7:0]  east_near,
    input  wire [7:0]  east_far,
    input  wire [7:0]  line_byte,
    input  wire [31:0] lut,
    output wire [7:0]  exchange,
    output wire [7:0]  write_byte,
    output wire [7:0]  out_byte,
    output wire        out_flag,
    output wire        flag0,
    output wire        flag1
);

    localparam [4:0] OP_NOP   = 5'd0;
    localparam [4:0] OP_MOV   = 5'd1;
    localparam [4:0] OP_ADD   = 5'd2;
    localparam [4:0] OP_SUB   = 5'd3;
    localparam [4:0] OP_AND   = 5'd4;
    localparam [4:0] OP_OR    = 5'd5;
    localparam [4:0] OP_XOR   = 5'd6;
    localparam [4:0] OP_MUL   = 5'd7;
    localparam [4:0] OP_MAC   = 5'd8;
    localparam [4:0] OP_MSU   = 5'd9;
    localparam [4:0] OP_LDACC = 5'd10;
    localparam [4:0] OP_RDACC = 5'd11;
    localparam [4:0] OP_CMP   = 5'd12;
    localparam [4:0] OP_MORPH = 5'd13;

    // Architectural registers
    reg  [7:0]  r0;
    reg  [7:0]  r1;
    reg  [7:0]  r2;
    reg  [7:0]  r3;
    reg  [7:0]  x;
    reg  [7:0]  wr;
    reg  [7:0]  w;
    reg  [23:0] acc;
    reg         f0;
    reg         f1;

    assign exchange = x;
    assign write_byte = wr;
    assign flag0 = f0;
    assign flag1 = f1;

    // PE operation register
    reg  [4:0]  op_code;
    reg  [2:0]  op_cond;
    reg  [2:0]  op_dest;
    reg  [3:0]  op_srca;
    reg  [1:0]  op_breg;
    reg         op_bimm;
    reg         op_signa;
    reg         op_signb;
    reg  [3:0]  op_shamt;
    reg         op_shr;
    reg  [1:0]  op_sat;
    reg         op_bsel;
    reg  [7:0]  op_imm;

    always @(posedge clk) begin
        if (!reset_n)
            op_code <= OP_NOP;
        else
            op_code <= operation[35:31];
    end

    always @(posedge clk) begin
        op_cond  <= operation[30:28];
        op_dest  <= operation[27:25];
        op_srca  <= operation[24:21];
        op_breg  <= operation[20:19];
        op_bimm  <= operation[18];
        op_signa <= operation[17];
        op_signb <= operation[16];
        op_shamt <= operation[15:12];
        op_shr   <= operation[11];
        op_sat   <= operation[10:9];
        op_bsel  <= operation[8];
        op_imm   <= operation[7:0];
    end

    // Select operand A
    reg  [7:0]  a_select;

    always @(*) begin
        case (op_srca)
            4'd0:    a_select = r0;
            4'd1:    a_select = r1;
            4'd2:    a_select = r2;
            4'd3:    a_select = r3;
            4'd4:    a_select = x;
            4'd5:    a_select = west_near;
            4'd6:    a_select = west_far;
            4'd7:    a_select = east_near;
            4'd8:    a_select = east_far;
            4'd9:    a_select = line_byte;
            4'd10:   a_select = op_imm;
            4'd11:   a_select = w;
            4'd12:   a_select = wr;
            default: a_select = 8'd0;
        endcase
    end

    // Select operand B
    reg  [7:0]  b_register;

    always @(*) begin
        case (op_breg)
            2'd0:    b_register = r0;
            2'd1:    b_register = r1;
            2'd2:    b_register = r2;
            default: b_register = r3;
        endcase
    end

    wire [7:0]  b_select = op_bimm ? op_imm : b_register;

    // Evaluate the condition
    wire        cond_flag = op_cond[1] ? f1 : f0;
    wire        cond_pass = !op_cond[2] || (cond_flag != op_cond[0]);

    // Operand register
    reg  [4:0]  ex1_code;
    reg         ex1_pass;
    reg  [8:0]  ex1_a;
    reg  [8:0]  ex1_b;
    reg  [7:0]  ex1_w;
    reg  [2:0]  ex1_dest;
    reg  [3:0]  ex1_shamt;
    reg         ex1_shr;
    reg  [1:0]  ex1_sat;
    reg         ex1_bsel;

    always @(posedge clk) begin
        if (!reset_n)
            ex1_code <= OP_NOP;
        else
            ex1_code <= op_code;
    end

    always @(posedge clk) begin
        ex1_pass  <= cond_pass;
        ex1_a     <= {op_signa & a_select[7], a_select};
        ex1_b     <= {op_signb & b_select[7], b_select};
        ex1_w     <= w;
        ex1_dest  <= op_dest;
        ex1_shamt <= op_shamt;
        ex1_shr   <= op_shr;
        ex1_sat   <= op_sat;
        ex1_bsel  <= op_bsel;
    end

    assign out_byte = ex1_a[7:0];
    assign out_flag = ex1_pass;

    // Multiply
    wire signed [8:0]  a_signed = ex1_a;
    wire signed [8:0]  b_signed = ex1_b;
    wire signed [17:0] product = a_signed * b_signed;

    // Add and subtract
    wire [9:0]  sum = {ex1_a[8], ex1_a} + {ex1_b[8], ex1_b};
    wire [9:0]  difference = {ex1_a[8], ex1_a} - {ex1_b[8], ex1_b};

    // Compare
    wire        equal = ex1_a == ex1_b;
    wire        less = a_signed < b_signed;
    reg         relation;

    always @(*) begin
        case ({ex1_sat, ex1_bsel})
            3'd0:    relation = equal;
            3'd1:    relation = !equal;
            3'd2:    relation = less;
            3'd3:    relation = less || equal;
            3'd4:    relation = !(less || equal);
            3'd5:    relation = !less;
            3'd6:    relation = 1'b1;
            default: relation = 1'b0;
        endcase
    end

    // Look up the morphology slices
    wire [7:0]  morph;

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : gen_slice
            wire [4:0] index = {ex1_w[j], ex1_a[j], ex1_b[j], ex1_a[(j + 7) % 8], ex1_a[(j + 1) % 8]};
            assign morph[j] = lut[index];
        end
    endgenerate

    // Select the EX1 value
    reg  [17:0] value;

    always @(*) begin
        case (ex1_code)
            OP_MOV:   value = {{9{ex1_a[8]}}, ex1_a};
            OP_ADD:   value = {{8{sum[9]}}, sum};
            OP_SUB:   value = {{8{difference[9]}}, difference};
            OP_AND:   value = {10'd0, ex1_a[7:0] & ex1_b[7:0]};
            OP_OR:    value = {10'd0, ex1_a[7:0] | ex1_b[7:0]};
            OP_XOR:   value = {10'd0, ex1_a[7:0] ^ ex1_b[7:0]};
            OP_MUL:   value = product;
            OP_MAC:   value = product;
            OP_MSU:   value = product;
            OP_LDACC: value = {{9{ex1_a[8]}}, ex1_a};
            OP_CMP:   value = {17'd0, relation};
            OP_MORPH: value = {10'd0, morph};
            default:  value = 18'd0;
        endcase
    end

    // Decode the writeback
    wire        dest_valid = ex1_dest != 3'd7;
    wire        saturating = (ex1_code >= OP_MOV && ex1_code <= OP_XOR) || ex1_code == OP_RDACC;
    wire        acc_write = ex1_code == OP_MUL || ex1_code == OP_MAC || ex1_code == OP_MSU || ex1_code == OP_LDACC;
    wire        bypass = ex1_code == OP_MORPH;
    wire        dest_write = (saturating || bypass) && dest_valid;
    wire        flag_write = ex1_code == OP_CMP;

    // EX1 register
    reg  [17:0] ex2_value;
    reg  [2:0]  ex2_dest;
    reg  [3:0]  ex2_shamt;
    reg  [1:0]  ex2_sat;
    reg         ex2_bsel;
    reg         ex2_acc_write;
    reg         ex2_acc_add;
    reg         ex2_acc_sub;
    reg         ex2_dest_write;
    reg         ex2_bypass;
    reg         ex2_flag_write;
    reg         gate_enable;

    // Shift controls, duplicated
    // Split the loads of the shift select and the accumulator read over copies,
    // each with its own half of the shifter. The fanout report of the release 1.0
    // layout shows a rebuffer tree on each single register (about 48 and 43 loads
    // in every PE), at the start of the partition's worst setup paths. The keep
    // attribute stops synthesis from merging the equal copies.
    (* keep *) reg ex2_shr_source_low;
    (* keep *) reg ex2_shr_source_high;
    (* keep *) reg ex2_shr_result_low;
    (* keep *) reg ex2_shr_result_high;
    (* keep *) reg ex2_rdacc_low;
    (* keep *) reg ex2_rdacc_high;

    // Writeback controls
    always @(posedge clk) begin
        if (!reset_n) begin
            ex2_rdacc_low  <= 1'b0;
            ex2_rdacc_high <= 1'b0;
            ex2_acc_write  <= 1'b0;
            ex2_acc_add    <= 1'b0;
            ex2_acc_sub    <= 1'b0;
            ex2_dest_write <= 1'b0;
            ex2_bypass     <= 1'b0;
            ex2_flag_write <= 1'b0;
            gate_enable    <= 1'b0;
        end else begin
            ex2_rdacc_low  <= ex1_code == OP_RDACC;
            ex2_rdacc_high <= ex1_code == OP_RDACC;
            ex2_acc_write  <= acc_write;
            ex2_acc_add    <= ex1_code == OP_MAC;
            ex2_acc_sub    <= ex1_code == OP_MSU;
            ex2_dest_write <= dest_write;
            ex2_bypass     <= bypass;
            ex2_flag_write <= flag_write;
            gate_enable    <= ex1_pass && (acc_write || dest_write || flag_write);
        end
    end

    always @(posedge clk) begin
        ex2_value <= value;
        ex2_dest  <= ex1_dest;
        ex2_shamt <= ex1_shamt;
        ex2_sat   <= ex1_sat;
        ex2_bsel  <= ex1_bsel;
    end

    // Load the shift select copies
    always @(posedge clk) begin
        ex2_shr_source_low  <= ex1_shr;
        ex2_shr_source_high <= ex1_shr;
        ex2_shr_result_low  <= ex1_shr;
        ex2_shr_result_high <= ex1_shr;
    end

    // Select the shift input
    wire [23:0] shift_value = {{6{ex2_value[17]}}, ex2_value};
    wire [23:0] shift_in = {ex2_rdacc_high ? acc[23:12] : shift_value[23:12],
                            ex2_rdacc_low  ? acc[11:0]  : shift_value[11:0]};

    // Shift right, reversing the bits before and after for a left shift
    wire [23:0] shift_reversed;
    wire [23:0] shift_source;
    wire [23:0] shift_result;
    wire [23:0] shift_result_reversed;
    wire [23:0] shifted;

    genvar k;
    generate
        for (k = 0; k < 24; k = k + 1) begin : gen_reverse
            assign shift_reversed[k] = shift_in[23 - k];
            assign shift_result_reversed[k] = shift_result[23 - k];
        end
    endgenerate

    assign shift_source = {ex2_shr_source_high ? shift_in[23:12] : shift_reversed[23:12],
                           ex2_shr_source_low  ? shift_in[11:0]  : shift_reversed[11:0]};
    wire        shift_fill = ex2_shr_source_high & shift_in[23];
    wire [24:0] shift_extended = $signed({shift_fill, shift_source}) >>> ex2_shamt;
    assign shift_result = shift_extended[23:0];
    assign shifted = {ex2_shr_result_high ? shift_result[23:12] : shift_result_reversed[23:12],
                      ex2_shr_result_low  ? shift_result[11:0]  : shift_result_reversed[11:0]};

    // Accumulate
    wire [23:0] acc_sum = acc + shifted;
    wire [23:0] acc_difference = acc - shifted;
    wire [23:0] acc_next = ex2_acc_add ? acc_sum : (ex2_acc_sub ? acc_difference : shifted);

    // Saturate
    wire        negative = shifted[23];
    wire        fits_unsigned = ~|shifted[23:8];
    wire        fits_signed8 = (&shifted[23:7]) || (~|shifted[23:7]);
    wire        fits_signed16 = (&shifted[23:15]) || (~|shifted[23:15]);
    wire [7:0]  clamp_unsigned = negative ? 8'h00 : (fits_unsigned ? shifted[7:0] : 8'hff);
    wire [7:0]  clamp_signed8 = fits_signed8 ? shifted[7:0] : (negative ? 8'h80 : 8'h7f);
    wire [15:0] clamp_signed16 = fits_signed16 ? shifted[15:0] : (negative ? 16'h8000 : 16'h7fff);
    reg  [7:0]  saturated;

    always @(*) begin
        case (ex2_sat)
            2'd0:    saturated = shifted[7:0];
            2'd1:    saturated = clamp_unsigned;
            2'd2:    saturated = clamp_signed8;
            default: saturated = ex2_bsel ? clamp_signed16[15:8] : clamp_signed16[7:0];
        endcase
    end

    wire [7:0]  result = ex2_bypass ? ex2_value[7:0] : saturated;

    // Gate the writeback clock
    // Reset opens the gate in the cycle that it is asserted. The registered
    // enable alone would pass a reset of one cycle to the writeback registers
    // only after an operation that wrote.
    wire        write_clk;
    wire        write_enable = gate_enable || !reset_n;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    // Write back
    always @(posedge write_clk) begin
        if (!reset_n) begin
            r0 <= 8'd0;
            r1 <= 8'd0;
            r2 <= 8'd0;
            r3 <= 8'd0;
            x  <= 8'd0;
            wr <= 8'd0;
            w  <= 8'd0;
        end else if (ex2_dest_write) begin
            case (ex2_dest)
                3'd0:    r0 <= result;
                3'd1:    r1 <= result;
                3'd2:    r2 <= result;
                3'd3:    r3 <= result;
                3'd4:    x  <= result;
                3'd5:    wr <= result;
                default: w  <= result;
            endcase
        end
    end

    always @(posedge write_clk) begin
        if (!reset_n)
            acc <= 24'd0;
        else if (ex2_acc_write)
            acc <= acc_next;
    end

    always @(posedge write_clk) begin
        if (!reset_n) begin
            f0 <= 1'b0;
            f1 <= 1'b0;
        end else if (ex2_flag_write) begin
            if (ex2_dest[0])
                f1 <= ex2_value[0];
            else
                f0 <= ex2_value[0];
        end
    end

endmodule
