// Trace ring writer

module trace_writer (
    input              clk,
    input              rst,
    input              eth_reset,

    // record words from the crossing, {first word, word}
    input      [36:0]  fifo_rdata,
    input              fifo_rempty,
    input              fifo_rready,
    output             fifo_ren,

    // commands from clk_eth and their answers
    input              command_valid,
    input      [1:0]   command,
    input      [12:0]  command_depth,
    output reg         answer_valid,
    input              answer_ready,
    output reg [97:0]  answer,

    input              trigger_event,

    // SRAM client port 0
    output             c0_valid,
    input              c0_ready,
    output             c0_we,
    output     [18:0]  c0_addr,
    output     [35:0]  c0_wdata,

    // ring counters for the reader
    output reg [31:0]  next,
    output reg [31:0]  written,
    output reg         wrapped,

    output reg [15:0]  cut
);

    localparam [1:0] IDLE = 2'd0, ARMED = 2'd1, TRIGGERED = 2'd2, FROZEN = 2'd3;
    localparam [1:0] ARM = 2'd1, TRIGGER = 2'd2, FREEZE = 2'd3;

    reg [1:0]  state;
    reg [13:0] distance;
    reg [31:0] previous;
    reg [31:0] trigger;
    reg [31:0] stop;
    reg        trigger_pending;
    reg        answer_due;
    reg        at_stop;
    reg        stop_loaded;

    // Record in progress, skipped, or filled with zero words after a cut
    reg        in_record;
    reg        discard;
    reg        filler;
    reg [4:0]  index;
    reg [12:0] slot;

    // Word held on the FIFO output
    reg        have;
    wire       first = fifo_rdata[36];
    wire       recording = in_record && !discard;
    wire       writing = recording && !filler;
    wire       cut_seen = writing && (!fifo_rready || (have && first && index != 5'd0));
    wire       write_word = writing && have && !cut_seen;
    wire       write_done = c0_valid && c0_ready;
    wire       last_write = write_done && index == 5'd31;

    // at_stop is next == stop from the cycle before. It is current whenever it is used, because
    // next moves only at a start and a record lasts 32 cycles at least, and the cycle after a new
    // stop is skipped.
    wire       stop_reached = at_stop && !stop_loaded;
    wire       may_start = state == ARMED || (state == TRIGGERED && !stop_reached && !stop_loaded);
    wire       start = !in_record && have && first;
    wire       drop_stray = !in_record && have && !first;
    wire       discard_word = in_record && discard && have && !(first && index != 5'd0);
    wire       consume = drop_stray || discard_word || (write_word && write_done);

    assign fifo_ren = (!have || consume) && fifo_rready;
    wire   popped = fifo_ren && !fifo_rempty;

    assign c0_valid = write_word || (recording && filler);
    assign c0_we = 1'b1;
    assign c0_addr = {1'b1, slot, index};
    assign c0_wdata = filler ? 36'd0 : fifo_rdata[35:0];

    // A trigger takes the record being written, or between records the next one. previous is
    // kept equal to next - 1 and distance equal to 8192 - P, which leaves one adder on the path.
    wire [31:0] trigger_record = recording ? previous : next;
    wire [31:0] stop_record = trigger_record + {18'd0, distance};

    always @(posedge clk or posedge rst)
        if (rst) begin
            have <= 1'b0;
            in_record <= 1'b0;
            discard <= 1'b0;
            filler <= 1'b0;
            index <= 5'd0;
            slot <= 13'd0;
            next <= 32'd0;
            previous <= 32'hffffffff;
            written <= 32'd0;
            wrapped <= 1'b0;
            cut <= 16'd0;
        end else begin
            have <= fifo_rready && (popped || (have && !consume));

            // start or skip a record at its first word
            if (start) begin
                in_record <= 1'b1;
                index <= 5'd0;
                discard <= !may_start;
                if (may_start) begin
                    slot <= next[12:0];
                    previous <= next;
                    next <= next + 32'd1;
                end
            end

            // Stop skipping early at a first word or an emptied crossing
            if (in_record && discard) begin
                if (!fifo_rready || (have && first && index != 5'd0))
                    in_record <= 1'b0;
                else if (discard_word) begin
                    index <= index + 5'd1;
                    if (index == 5'd31)
                        in_record <= 1'b0;
                end
            end

            // Finish a cut record with zero words, so that written stays one behind next at most
            if (cut_seen) begin
                filler <= 1'b1;
                cut <= cut + 16'd1;
            end

            if (write_done) begin
                index <= index + 5'd1;
                if (last_write) begin
                    in_record <= 1'b0;
                    filler <= 1'b0;
                    written <= written + 32'd1;
                    if (written == 32'hffffffff)
                        wrapped <= 1'b1;
                end
            end
        end

    // Commands and triggers
    wire is_arm = command_valid && command == ARM;
    wire is_freeze = command_valid && command == FREEZE && (state == ARMED || state == TRIGGERED);
    wire trigger_now = state == ARMED &&
                       ((command_valid && command == TRIGGER) || (trigger_pending && !command_valid));
    wire freeze_now = state == TRIGGERED && !command_valid && !recording && stop_reached;

    always @(posedge clk or posedge rst)
        if (rst) begin
            state <= IDLE;
            distance <= 14'd8192;
            trigger <= 32'd0;
            stop <= 32'd0;
            at_stop <= 1'b0;
            stop_loaded <= 1'b0;
            trigger_pending <= 1'b0;
            answer_due <= 1'b0;
            answer_valid <= 1'b0;
            answer <= 98'd0;
        end else begin
            if (trigger_event)
                trigger_pending <= 1'b1;
            else if (!command_valid)
                trigger_pending <= 1'b0;

            if (is_arm) begin
                state <= ARMED;
                distance <= 14'd8192 - {1'b0, command_depth};
            end else if (trigger_now) begin
                state <= TRIGGERED;
            end else if (is_freeze || freeze_now) begin
                state <= FROZEN;
            end

            if (is_arm)
                trigger <= 32'd0;
            else if (trigger_now)
                trigger <= trigger_record;

            if (is_arm)
                stop <= 32'd0;
            else if (trigger_now)
                stop <= stop_record;
            else if (is_freeze && start && may_start)
                stop <= next + 32'd1;
            else if (is_freeze)
                stop <= next;

            at_stop <= next == stop;
            stop_loaded <= is_arm || trigger_now || is_freeze;

            // Answer with the state the command left. An eth reset drops the answer, because the
            // side that asked has been cleared.
            answer_due <= command_valid && !eth_reset;
            if (eth_reset)
                answer_valid <= 1'b0;
            else if (answer_due) begin
                answer_valid <= 1'b1;
                answer <= {state, next, trigger, stop};
            end else if (answer_ready)
                answer_valid <= 1'b0;
        end

endmodule
