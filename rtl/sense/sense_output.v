// Sense output
module sense_output #(
    parameter UNIT = 0,
    parameter DELAY_FLOPS = 0,
    parameter [3:0] DELAY_BLOCK = 4'b0011
) (
    input clk,
    input rst,
    input smp_valid,
    input [11:0] smp_v,
    input [11:0] smp_i,
    input lane_ok,
    input [31:0] freq_in,
    input freq_load,
    output reg [31:0] freq_cur,
    output reg dm_valid,
    output reg [215:0] dm_data,
    output primed,
    input pulse_off,
    output arc_event,
    output arc_blank_req,
    output arc_fault,
    input blank_in,
    input reg_req,
    input reg_we,
    input [11:0] reg_addr,
    // Data bits 31..24 are not used by any register of this block.
    /* verilator lint_off UNUSEDSIGNAL */
    input [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg [31:0] reg_rdata
);

    localparam [31:0] FREQ_RESET = 32'd102261126;
    localparam [31:0] INCREMENT_RESET = 32'd613566756;
    localparam [31:0] INCREMENT3_RESET = 32'd1840700268;

    localparam [7:0] REG_CONTROL = 8'h00;
    localparam [7:0] REG_SHIFTS = 8'h01;
    localparam [7:0] REG_QUALIFY = 8'h02;
    localparam [7:0] REG_ARM_LEVEL = 8'h03;
    localparam [7:0] REG_BLANK_TIME = 8'h04;
    localparam [7:0] REG_SETTLE_TIME = 8'h05;
    localparam [7:0] REG_ARC_COUNT = 8'h06;
    localparam [7:0] REG_STATUS = 8'h07;
    localparam [7:0] REG_FREQ = 8'h08;
    localparam [7:0] REG_REF_V = 8'h09;
    localparam [7:0] REG_REF_I = 8'h0a;
    localparam [7:0] REG_SNAPSHOT = 8'h0b;
    localparam [7:0] REG_PERSIST = 8'h0c;
    localparam [7:0] REG_Z_MIN = 8'h0d;
    localparam [7:0] REG_ARC_FAULT = 8'h0e;
    localparam [7:0] REG_Z_FLOOR = 8'h0f;
    localparam [7:0] REG_Z_REF_V = 8'h1c;
    localparam [7:0] REG_Z_REF_I = 8'h1d;
    localparam [7:0] REG_FLOOR_MIN = 8'h1e;

    genvar h, s, j;

    // Lines of the stages in DELAY_BLOCK are packed side by side into block RAMs
    // 36 bits wide, unless DELAY_FLOPS puts every line in flip-flops.
    localparam [3:0] BLOCK_STAGES = (DELAY_FLOPS != 0) ? 4'b0000 : DELAY_BLOCK;

    function integer line_offset;
        input integer stage;
        integer k;
        begin
            line_offset = 0;
            for (k = 0; k < stage; k = k + 1)
                if (BLOCK_STAGES[k])
                    line_offset = line_offset + ((k == 0) ? 27 : 23);
        end
    endfunction

    localparam LINE_BITS = line_offset(4);
    localparam PACKED_BITS = 12 * LINE_BITS;
    localparam BLOCKS = (PACKED_BITS + 35) / 36;

    // dp NCO, with a second accumulator for 3p
    reg [31:0] increment;
    reg [31:0] increment3;
    reg [31:0] phase;
    reg [31:0] phase3;
    wire [32:0] phase_next = {1'b0, phase} + {1'b0, increment};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            freq_cur <= FREQ_RESET;
            increment <= INCREMENT_RESET;
            increment3 <= INCREMENT3_RESET;
            phase <= 32'd0;
            phase3 <= 32'd0;
        end else begin
            phase <= phase_next[31:0];
            phase3 <= phase3 + increment3;
            if (freq_load) begin
                freq_cur <= freq_in;
                increment <= {freq_in[29:0], 2'b00} + {freq_in[30:0], 1'b0};
                increment3 <= {freq_in[27:0], 4'b0000} + {freq_in[30:0], 1'b0};
            end
        end
    end

    // count the valid run and carry cycle ends down the pipeline
    reg live;
    reg [4:0] valid_run;
    reg [11:0] wrap_pipe;
    reg [14:0] primed_pipe;
    wire take = smp_valid & lane_ok & live;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            live <= 1'b0;
            valid_run <= 5'd0;
            wrap_pipe <= 12'd0;
            primed_pipe <= 15'd0;
        end else begin
            live <= 1'b1;
            valid_run <= take ? ((valid_run == 5'd28) ? 5'd28 : valid_run + 5'd1) : 5'd0;
            wrap_pipe <= {wrap_pipe[10:0], phase_next[32]};
            primed_pipe <= {primed_pipe[13:0], take & (valid_run >= 5'd27)};
        end
    end

    assign primed = primed_pipe[14];

    // register samples and their negatives, zero when not valid
    reg signed [12:0] sample_v;
    reg signed [12:0] sample_i;
    reg signed [12:0] negated_v;
    reg signed [12:0] negated_i;
    initial begin
        sample_v = 13'sd0;
        sample_i = 13'sd0;
        negated_v = 13'sd0;
        negated_i = 13'sd0;
    end

    always @(posedge clk) begin
        sample_v <= take ? {smp_v[11], smp_v} : 13'sd0;
        sample_i <= take ? {smp_i[11], smp_i} : 13'sd0;
        negated_v <= take ? -{smp_v[11], smp_v} : 13'sd0;
        negated_i <= take ? -{smp_i[11], smp_i} : 13'sd0;
    end

    // read sine and cosine at h = 1, 2, 3
    wire [9:0] index [0:2];
    assign index[0] = phase[31:22];
    assign index[1] = phase[30:21];
    assign index[2] = phase3[31:22];

    wire signed [15:0] table_sin [0:2];
    wire signed [15:0] table_cos [0:2];

    generate
        for (h = 0; h < 3; h = h + 1) begin : g_table
            sense_sine u_sine (
                .clk(clk),
                .addr_a(index[h]),
                .addr_b({index[h][9:8] + 2'd1, index[h][7:0]}),
                .data_a(table_sin[h]),
                .data_b(table_cos[h])
            );
        end
    endgenerate

    // mix: word 4(h-1) + 2 stream + {0 re, 1 im}
    // Only the h = 1 stage-2 levels (words 0 to 3) feed the arc detector, and only
    // the stage inputs of block RAM lines leave a cascade.
    wire signed [18:0] readout [0:11];
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [22:0] level [0:11];
    wire [95:0] line_in [0:11];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [95:0] line_out [0:11];

    generate
        for (h = 0; h < 3; h = h + 1) begin : g_harmonic
            for (s = 0; s < 2; s = s + 1) begin : g_stream
                wire signed [26:0] mixed_re;
                wire signed [26:0] mixed_im;

                sense_mixer u_mixer (
                    .clk(clk),
                    .sample((s == 0) ? sample_v : sample_i),
                    .negated((s == 0) ? negated_v : negated_i),
                    .cosine(table_cos[h]),
                    .sine(table_sin[h]),
                    .mixed_re(mixed_re),
                    .mixed_im(mixed_im)
                );

                sense_cascade #(
                    .DELAY_FLOPS(DELAY_FLOPS),
                    .DELAY_BLOCK(BLOCK_STAGES)
                ) u_cascade_re (
                    .clk(clk),
                    .din(mixed_re),
                    .level(level[4 * h + 2 * s]),
                    .readout(readout[4 * h + 2 * s]),
                    .line_in(line_in[4 * h + 2 * s]),
                    .line_out(line_out[4 * h + 2 * s])
                );

                sense_cascade #(
                    .DELAY_FLOPS(DELAY_FLOPS),
                    .DELAY_BLOCK(BLOCK_STAGES)
                ) u_cascade_im (
                    .clk(clk),
                    .din(mixed_im),
                    .level(level[4 * h + 2 * s + 1]),
                    .readout(readout[4 * h + 2 * s + 1]),
                    .line_in(line_in[4 * h + 2 * s + 1]),
                    .line_out(line_out[4 * h + 2 * s + 1])
                );
            end
        end
    endgenerate

    // pack the block RAM lines, word by word
    generate
        if (PACKED_BITS > 0) begin : g_delay
            wire [PACKED_BITS-1:0] packed_in;
            wire [PACKED_BITS-1:0] packed_out;

            for (j = 0; j < 12; j = j + 1) begin : g_word
                for (s = 0; s < 4; s = s + 1) begin : g_line
                    localparam LOW = (s == 0) ? 0 : 4 + 23 * s;
                    localparam BITS = (s == 0) ? 27 : 23;

                    if (BLOCK_STAGES[s]) begin : g_block
                        assign packed_in[LINE_BITS * j + line_offset(s) +: BITS] =
                            line_in[j][LOW +: BITS];
                        assign line_out[j][LOW +: BITS] =
                            packed_out[LINE_BITS * j + line_offset(s) +: BITS];
                    end else begin : g_local
                        assign line_out[j][LOW +: BITS] = {BITS{1'b0}};
                    end
                end
            end

            // The read runs five entries behind the write, and the read latch and the
            // output register add two cycles, so every line comes back seven cycles late.
            // The positions are never reset, because the sums rely on the entries
            // staying in order.
            reg [2:0] write_position;
            reg [2:0] read_position;

            initial begin
                write_position = 3'd0;
                read_position = 3'd3;
            end

            always @(posedge clk) begin
                write_position <= write_position + 3'd1;
                read_position <= read_position + 3'd1;
            end

            for (j = 0; j < BLOCKS; j = j + 1) begin : g_ram
                localparam LOW = 36 * j;
                localparam BITS = (PACKED_BITS - LOW < 36) ? PACKED_BITS - LOW : 36;

`ifdef SYNTHESIS
                // Instantiate the DP16KD, because inference leaves its output register
                // unused and the clock-to-output without it is 5 ns.
                wire [35:0] write_word;
                // The padding of the last block comes back unused.
                /* verilator lint_off UNUSEDSIGNAL */
                wire [35:0] read_word;
                /* verilator lint_on UNUSEDSIGNAL */

                assign write_word[BITS-1:0] = packed_in[LOW +: BITS];
                if (BITS < 36) begin : g_pad
                    assign write_word[35:BITS] = {(36 - BITS){1'b0}};
                end

                DP16KD #(
                    .DATA_WIDTH_A(36),
                    .DATA_WIDTH_B(36),
                    .REGMODE_A("OUTREG"),
                    .REGMODE_B("OUTREG"),
                    .RESETMODE("SYNC"),
                    .ASYNC_RESET_RELEASE("SYNC"),
                    .WRITEMODE_A("NORMAL"),
                    .WRITEMODE_B("NORMAL"),
                    .CSDECODE_A("0b000"),
                    .CSDECODE_B("0b000"),
                    .GSR("AUTO")
                ) u_ram (
                    .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .RSTA(1'b0), .WEA(1'b1),
                    .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
                    .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b1), .ADA3(1'b1), .ADA4(1'b0),
                    .ADA5(write_position[0]), .ADA6(write_position[1]), .ADA7(write_position[2]),
                    .ADA8(1'b0), .ADA9(1'b0), .ADA10(1'b0),
                    .ADA11(1'b0), .ADA12(1'b0), .ADA13(1'b0),
                    .DIA0(write_word[0]), .DIA1(write_word[1]), .DIA2(write_word[2]),
                    .DIA3(write_word[3]), .DIA4(write_word[4]), .DIA5(write_word[5]),
                    .DIA6(write_word[6]), .DIA7(write_word[7]), .DIA8(write_word[8]),
                    .DIA9(write_word[9]), .DIA10(write_word[10]), .DIA11(write_word[11]),
                    .DIA12(write_word[12]), .DIA13(write_word[13]), .DIA14(write_word[14]),
                    .DIA15(write_word[15]), .DIA16(write_word[16]), .DIA17(write_word[17]),
                    .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .RSTB(1'b0), .WEB(1'b0),
                    .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
                    .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0),
                    .ADB5(read_position[0]), .ADB6(read_position[1]), .ADB7(read_position[2]),
                    .ADB8(1'b0), .ADB9(1'b0), .ADB10(1'b0),
                    .ADB11(1'b0), .ADB12(1'b0), .ADB13(1'b0),
                    .DIB0(write_word[18]), .DIB1(write_word[19]), .DIB2(write_word[20]),
                    .DIB3(write_word[21]), .DIB4(write_word[22]), .DIB5(write_word[23]),
                    .DIB6(write_word[24]), .DIB7(write_word[25]), .DIB8(write_word[26]),
                    .DIB9(write_word[27]), .DIB10(write_word[28]), .DIB11(write_word[29]),
                    .DIB12(write_word[30]), .DIB13(write_word[31]), .DIB14(write_word[32]),
                    .DIB15(write_word[33]), .DIB16(write_word[34]), .DIB17(write_word[35]),
                    .DOA0(read_word[0]), .DOA1(read_word[1]), .DOA2(read_word[2]),
                    .DOA3(read_word[3]), .DOA4(read_word[4]), .DOA5(read_word[5]),
                    .DOA6(read_word[6]), .DOA7(read_word[7]), .DOA8(read_word[8]),
                    .DOA9(read_word[9]), .DOA10(read_word[10]), .DOA11(read_word[11]),
                    .DOA12(read_word[12]), .DOA13(read_word[13]), .DOA14(read_word[14]),
                    .DOA15(read_word[15]), .DOA16(read_word[16]), .DOA17(read_word[17]),
                    .DOB0(read_word[18]), .DOB1(read_word[19]), .DOB2(read_word[20]),
                    .DOB3(read_word[21]), .DOB4(read_word[22]), .DOB5(read_word[23]),
                    .DOB6(read_word[24]), .DOB7(read_word[25]), .DOB8(read_word[26]),
                    .DOB9(read_word[27]), .DOB10(read_word[28]), .DOB11(read_word[29]),
                    .DOB12(read_word[30]), .DOB13(read_word[31]), .DOB14(read_word[32]),
                    .DOB15(read_word[33]), .DOB16(read_word[34]), .DOB17(read_word[35])
                );

                assign packed_out[LOW +: BITS] = read_word[BITS-1:0];
`else
                // Model the RAM with its read latch and output register.
                reg [BITS-1:0] history [0:7];
                reg [BITS-1:0] read_data;
                reg [BITS-1:0] read_hold;
                integer entry;

                initial begin
                    for (entry = 0; entry < 8; entry = entry + 1)
                        history[entry] = {BITS{1'b0}};
                    read_data = {BITS{1'b0}};
                    read_hold = {BITS{1'b0}};
                end

                always @(posedge clk) begin
                    history[write_position] <= packed_in[LOW +: BITS];
                    read_data <= history[read_position];
                    read_hold <= read_data;
                end

                assign packed_out[LOW +: BITS] = read_hold;
`endif
            end
        end else begin : g_local
            for (j = 0; j < 12; j = j + 1) begin : g_word
                assign line_out[j] = 96'd0;
            end
        end
    endgenerate

    // capture at the cycle end, saturate
    wire capture = wrap_pipe[11] & primed_pipe[11];
    reg capture_valid, limit_valid;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            capture_valid <= 1'b0;
            limit_valid <= 1'b0;
            dm_valid <= 1'b0;
        end else begin
            capture_valid <= capture;
            limit_valid <= capture_valid;
            dm_valid <= limit_valid;
        end
    end

    generate
        for (j = 0; j < 12; j = j + 1) begin : g_readout
            reg signed [18:0] captured;
            reg [17:0] limited;

            initial begin
                captured = 19'sd0;
                limited = 18'd0;
            end

            always @(posedge clk) begin
                if (capture)
                    captured <= readout[j];
                limited <= (captured[18] == captured[17]) ? captured[17:0] :
                           {captured[18], {17{~captured[18]}}};
            end

            always @(posedge clk or posedge rst) begin
                if (rst)
                    dm_data[18 * j + 17:18 * j] <= 18'd0;
                else if (limit_valid)
                    dm_data[18 * j + 17:18 * j] <= limited;
            end
        end
    endgenerate

    // register block
    wire addressed = reg_req && reg_addr[11:8] == UNIT;
    wire [7:0] offset = reg_addr[7:0];

    // Decode a write into one strobe per register and apply it a cycle later, which keeps the
    // bus copy's address off the clock enables and the arc counter's carry.
    reg write_control, write_shifts, write_qualify, write_arm_level, write_blank_time;
    reg write_settle_time, write_arc_count, write_snapshot, write_persist, write_z_min;
    reg write_arc_fault, write_z_floor, write_floor_min;
    reg [23:0] write_data;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            write_control <= 1'b0;
            write_shifts <= 1'b0;
            write_qualify <= 1'b0;
            write_arm_level <= 1'b0;
            write_blank_time <= 1'b0;
            write_settle_time <= 1'b0;
            write_arc_count <= 1'b0;
            write_snapshot <= 1'b0;
            write_persist <= 1'b0;
            write_z_min <= 1'b0;
            write_arc_fault <= 1'b0;
            write_z_floor <= 1'b0;
            write_floor_min <= 1'b0;
        end else begin
            write_control <= addressed && reg_we && offset == REG_CONTROL;
            write_shifts <= addressed && reg_we && offset == REG_SHIFTS;
            write_qualify <= addressed && reg_we && offset == REG_QUALIFY;
            write_arm_level <= addressed && reg_we && offset == REG_ARM_LEVEL;
            write_blank_time <= addressed && reg_we && offset == REG_BLANK_TIME;
            write_settle_time <= addressed && reg_we && offset == REG_SETTLE_TIME;
            write_arc_count <= addressed && reg_we && offset == REG_ARC_COUNT;
            write_snapshot <= addressed && reg_we && offset == REG_SNAPSHOT;
            write_persist <= addressed && reg_we && offset == REG_PERSIST;
            write_z_min <= addressed && reg_we && offset == REG_Z_MIN;
            write_arc_fault <= addressed && reg_we && offset == REG_ARC_FAULT;
            write_z_floor <= addressed && reg_we && offset == REG_Z_FLOOR;
            write_floor_min <= addressed && reg_we && offset == REG_FLOOR_MIN;
        end
    end

    always @(posedge clk)
        write_data <= reg_wdata[23:0];

    reg arc_enable, v_enable, i_enable;
    reg [3:0] v_shift, i_shift, ref_shift;
    reg [7:0] qualify;
    reg [17:0] arm_level;
    reg [23:0] blank_time;
    reg [15:0] settle_time;
    reg z_enable, z_continuous;
    reg [3:0] z_fraction;
    reg [7:0] refire_limit;
    reg [3:0] z_confirm;
    reg [17:0] z_min;
    reg [3:0] z_floor;
    reg [17:0] floor_min;
    reg [215:0] snapshot;

    // Split the snapshot into words for the read multiplexer; an index of 18 x offset would be
    // built on a multiplier
    wire [17:0] snapshot_word [0:15];
    genvar w;
    generate
        for (w = 0; w < 16; w = w + 1) begin : snapshot_words
            if (w < 12) begin : word
                assign snapshot_word[w] = snapshot[18 * w +: 18];
            end else begin : unused
                assign snapshot_word[w] = 18'd0;
            end
        end
    endgenerate

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            arc_enable <= 1'b1;
            v_enable <= 1'b1;
            i_enable <= 1'b1;
            v_shift <= 4'd1;
            i_shift <= 4'd0;
            ref_shift <= 4'd8;
            qualify <= 8'd4;
            arm_level <= 18'd1024;
            blank_time <= 24'd949;
            settle_time <= 16'd190;
            z_enable <= 1'b1;
            z_continuous <= 1'b1;
            z_fraction <= 4'd4;
            refire_limit <= 8'd3;
            z_confirm <= 4'd8;
            z_min <= 18'd512;
            z_floor <= 4'd4;
            floor_min <= 18'd160;
            snapshot <= 216'd0;
        end else begin
            if (write_control)
                {i_enable, v_enable, arc_enable} <= write_data[2:0];
            if (write_shifts)
                {ref_shift, i_shift, v_shift} <= write_data[11:0];
            if (write_qualify)
                qualify <= write_data[7:0];
            if (write_arm_level)
                arm_level <= write_data[17:0];
            if (write_blank_time)
                blank_time <= write_data[23:0];
            if (write_settle_time)
                settle_time <= write_data[15:0];
            if (write_snapshot)
                snapshot <= dm_data;
            if (write_persist)
                {z_confirm, refire_limit, z_fraction, z_continuous, z_enable} <=
                    {write_data[19:4], write_data[1:0]};
            if (write_z_min)
                z_min <= write_data[17:0];
            if (write_z_floor)
                z_floor <= write_data[3:0];
            if (write_floor_min)
                floor_min <= write_data[17:0];
        end
    end

    // arc detector
    wire [31:0] arc_count;
    wire [17:0] ref_v_level, ref_i_level;
    wire armed, settling, pulse_off_seen, blank_in_seen;
    wire recheck;
    wire [7:0] refires;
    wire [17:0] z_ref_v, z_ref_i;

    sense_arc u_arc (
        .clk(clk),
        .rst(rst),
        .level_v_re(level[0][22:5]),
        .level_v_im(level[1][22:5]),
        .level_i_re(level[2][22:5]),
        .level_i_im(level[3][22:5]),
        .stage2_primed(primed_pipe[7]),
        .pulse_off(pulse_off),
        .blank_in(blank_in),
        .arc_enable(arc_enable),
        .v_enable(v_enable),
        .i_enable(i_enable),
        .v_shift(v_shift),
        .i_shift(i_shift),
        .ref_shift(ref_shift),
        .qualify(qualify),
        .arm_level(arm_level),
        .blank_time(blank_time),
        .settle_time(settle_time),
        .z_enable(z_enable),
        .z_continuous(z_continuous),
        .z_fraction(z_fraction),
        .refire_limit(refire_limit),
        .z_confirm(z_confirm),
        .z_min(z_min),
        .z_floor(z_floor),
        .floor_min(floor_min),
        .clear_count(write_arc_count),
        .clear_fault(write_arc_fault),
        .arc_event(arc_event),
        .arc_blank_req(arc_blank_req),
        .arc_count(arc_count),
        .ref_v_level(ref_v_level),
        .ref_i_level(ref_i_level),
        .armed(armed),
        .settling(settling),
        .pulse_off_seen(pulse_off_seen),
        .blank_in_seen(blank_in_seen),
        .arc_fault(arc_fault),
        .recheck(recheck),
        .refires(refires),
        .z_ref_v(z_ref_v),
        .z_ref_i(z_ref_i)
    );

    // read back
    reg [31:0] read_value;
    always @(*) begin
        case (offset)
            REG_CONTROL: read_value = {29'd0, i_enable, v_enable, arc_enable};
            REG_SHIFTS: read_value = {20'd0, ref_shift, i_shift, v_shift};
            REG_QUALIFY: read_value = {24'd0, qualify};
            REG_ARM_LEVEL: read_value = {14'd0, arm_level};
            REG_BLANK_TIME: read_value = {8'd0, blank_time};
            REG_SETTLE_TIME: read_value = {16'd0, settle_time};
            REG_ARC_COUNT: read_value = arc_count;
            REG_STATUS: read_value = {24'd0, recheck, arc_fault, settling, armed, pulse_off_seen,
                                      blank_in_seen, arc_blank_req, primed};
            REG_FREQ: read_value = freq_cur;
            REG_REF_V: read_value = {14'd0, ref_v_level};
            REG_REF_I: read_value = {14'd0, ref_i_level};
            REG_PERSIST: read_value = {12'd0, z_confirm, refire_limit, z_fraction, 2'b00,
                                       z_continuous, z_enable};
            REG_Z_MIN: read_value = {14'd0, z_min};
            REG_Z_FLOOR: read_value = {28'd0, z_floor};
            REG_FLOOR_MIN: read_value = {14'd0, floor_min};
            REG_ARC_FAULT: read_value = {22'd0, recheck, arc_fault, refires};
            REG_Z_REF_V: read_value = {14'd0, z_ref_v};
            REG_Z_REF_I: read_value = {14'd0, z_ref_i};
            8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15,
            8'h16, 8'h17, 8'h18, 8'h19, 8'h1a, 8'h1b:
                read_value = {{14{snapshot_word[offset[3:0]][17]}}, snapshot_word[offset[3:0]]};
            default: read_value = 32'd0;
        endcase
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            reg_rdata <= 32'd0;
        else
            reg_rdata <= (addressed && !reg_we) ? read_value : 32'd0;
    end

endmodule
