module cond_window (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [23:0] chip_count,
    input  wire [7:0]  chip_age,
    input  wire        chip_write,
    input  wire        ring_filled,
    input  wire        acquire,
    input  wire [3:0]  acquire_size,
    input  wire        band_empty,
    input  wire        command_valid,
    input  wire [23:0] command_end,
    input  wire [3:0]  command_size,
    input  wire        command_dechirp,
    input  wire [7:0]  command_tag,
    output wire        command_ready,
    output wire        window_valid,
    output wire [23:0] window_end,
    output wire [3:0]  window_size,
    output wire        window_dechirp,
    output wire [7:0]  window_tag,
    input  wire        window_take,
    output reg  [17:0] deadline
);

    // an acquisition window is not fixed until its load starts, and until then it is always
    // the most recent words. At 512 words it is offered only for 56 cycles after its newest
    // word, which leaves the engine 8 cycles to its first read before the latest load start.
    // It is withdrawn when the unit leaves acquisition or a tracking window is posted.
    localparam FLOATING_AGE = 8'd56;

    // latest load start less 8 cycles, less the 4 cycles of this pipeline
    localparam DEADLINE_OFFSET = 20'd59;

    reg         held_valid;
    reg  [23:0] held_end;
    reg  [3:0]  held_size;
    reg         held_dechirp;
    reg  [7:0]  held_tag;
    reg         held_reached;

    reg  [23:0] queue_end0;
    reg  [23:0] queue_end1;
    reg  [23:0] queue_end2;
    reg  [23:0] queue_end3;
    reg  [3:0]  queue_size0;
    reg  [3:0]  queue_size1;
    reg  [3:0]  queue_size2;
    reg  [3:0]  queue_size3;
    reg  [3:0]  queue_dechirp;
    reg  [7:0]  queue_tag0;
    reg  [7:0]  queue_tag1;
    reg  [7:0]  queue_tag2;
    reg  [7:0]  queue_tag3;
    reg  [1:0]  head;
    reg  [1:0]  tail;
    reg  [2:0]  count;
    reg         head_floating;

    reg         source_none;
    reg  [23:0] source_end;
    reg  [3:0]  source_size;
    reg  [23:0] remaining;
    reg         remaining_none;
    reg  [7:0]  remaining_age;
    reg  [18:0] scaled;
    reg         scaled_zero;
    reg         scaled_full;
    reg  [7:0]  scaled_age;
    reg  [2:0]  settle;

    wire [23:0] head_end;
    wire [3:0]  head_size;
    wire [7:0]  head_tag;
    wire        head_dechirp = queue_dechirp[head];

    wire        queue_full     = (count == 3'd4);
    wire        queue_empty    = (count == 3'd0);
    wire        post_command   = held_valid && held_reached && !queue_full && !acquire;
    wire        post_acquire   = acquire && band_empty && queue_empty && !post_command;
    wire        withdraw       = head_floating && !queue_empty && (!acquire || post_command);
    wire        pop            = window_take || withdraw;
    wire        push           = post_command || post_acquire;
    wire [9:0]  acquire_words  = 10'd1 << acquire_size;
    wire        ring_ready     = ring_filled || (({1'b0, chip_count[8:0]} & ~(acquire_words - 10'd1)) != 10'd0);
    wire        floating_ready = acquire && ring_ready && (acquire_size != 4'd9 || chip_age < FLOATING_AGE);
    wire [23:0] held_distance  = chip_count - held_end;

    assign head_end  = (head == 2'd0) ? queue_end0 : (head == 2'd1) ? queue_end1 : (head == 2'd2) ? queue_end2 : queue_end3;
    assign head_size = (head == 2'd0) ? queue_size0 : (head == 2'd1) ? queue_size1 : (head == 2'd2) ? queue_size2 : queue_size3;
    assign head_tag  = (head == 2'd0) ? queue_tag0 : (head == 2'd1) ? queue_tag1 : (head == 2'd2) ? queue_tag2 : queue_tag3;

    assign command_ready  = !held_valid;
    assign window_valid   = !queue_empty && (!head_floating || floating_ready);
    assign window_end     = head_floating ? chip_count : head_end;
    assign window_size    = head_floating ? acquire_size : head_size;
    assign window_dechirp = head_floating || head_dechirp;
    assign window_tag     = head_floating ? 8'd0 : head_tag;

    // Tracking command, posted once the chip count reaches its end. A command handed over before
    // the return to acquisition is dropped, since its window would wait behind an acquisition
    // window in the band's slot and miss its load start.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid   <= 1'b0;
            held_end     <= 24'd0;
            held_size    <= 4'd0;
            held_dechirp <= 1'b0;
            held_tag     <= 8'd0;
            held_reached <= 1'b0;
        end else begin
            held_reached <= held_valid && !held_distance[23] && !post_command;
            if (acquire) begin
                held_valid <= 1'b0;
            end else if (command_valid && !held_valid) begin
                held_valid   <= 1'b1;
                held_end     <= command_end;
                held_size    <= command_size;
                held_dechirp <= command_dechirp;
                held_tag     <= command_tag;
            end else if (post_command) begin
                held_valid <= 1'b0;
            end
        end
    end

    // window queue
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_end0    <= 24'd0;
            queue_end1    <= 24'd0;
            queue_end2    <= 24'd0;
            queue_end3    <= 24'd0;
            queue_size0   <= 4'd0;
            queue_size1   <= 4'd0;
            queue_size2   <= 4'd0;
            queue_size3   <= 4'd0;
            queue_dechirp <= 4'd0;
            queue_tag0    <= 8'd0;
            queue_tag1    <= 8'd0;
            queue_tag2    <= 8'd0;
            queue_tag3    <= 8'd0;
            head          <= 2'd0;
            tail          <= 2'd0;
            count         <= 3'd0;
            head_floating <= 1'b0;
        end else begin
            if (post_command) begin
                case (tail)
                    2'd0: begin
                        queue_end0  <= held_end;
                        queue_size0 <= held_size;
                        queue_tag0  <= held_tag;
                    end
                    2'd1: begin
                        queue_end1  <= held_end;
                        queue_size1 <= held_size;
                        queue_tag1  <= held_tag;
                    end
                    2'd2: begin
                        queue_end2  <= held_end;
                        queue_size2 <= held_size;
                        queue_tag2  <= held_tag;
                    end
                    default: begin
                        queue_end3  <= held_end;
                        queue_size3 <= held_size;
                        queue_tag3  <= held_tag;
                    end
                endcase
                queue_dechirp[tail] <= held_dechirp;
            end
            if (push)
                tail <= tail + 2'd1;
            if (pop)
                head <= head + 2'd1;
            if (push && !pop)
                count <= count + 3'd1;
            else if (pop && !push)
                count <= count - 3'd1;
            if (post_acquire)
                head_floating <= 1'b1;
            else if (pop)
                head_floating <= 1'b0;
        end
    end

    // cycles to the latest load start of the earliest window, pending or commanded
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            source_none    <= 1'b1;
            source_end     <= 24'd0;
            source_size    <= 4'd0;
            remaining      <= 24'd0;
            remaining_none <= 1'b1;
            remaining_age  <= 8'd0;
            scaled         <= 19'd0;
            scaled_zero    <= 1'b0;
            scaled_full    <= 1'b1;
            scaled_age     <= 8'd0;
            deadline       <= 18'h3ffff;
        end else begin
            if (!queue_empty && !head_floating) begin
                source_none <= 1'b0;
                source_end  <= head_end;
                source_size <= head_size;
            end else begin
                source_none <= !held_valid;
                source_end  <= held_end;
                source_size <= held_size;
            end

            remaining      <= source_end - chip_count + (24'd512 - (24'd1 << source_size));
            remaining_none <= source_none;
            remaining_age  <= chip_age;

            scaled      <= {1'b0, remaining[11:0], 6'd0} + {4'd0, remaining[11:0], 3'd0};
            scaled_zero <= remaining[23];
            scaled_full <= remaining_none || (remaining[22:12] != 11'd0);
            scaled_age  <= remaining_age;

            if (scaled_full || scaled > 19'h3ffc0)
                deadline <= 18'h3ffff;
            else if (scaled_zero || ({1'b0, scaled} + DEADLINE_OFFSET < {12'd0, scaled_age}))
                deadline <= 18'd0;
            else
                deadline <= scaled[17:0] + DEADLINE_OFFSET[17:0] - {10'd0, scaled_age};
        end
    end

    // deadline pipeline still showing an earlier source
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            settle <= 3'd4;
        else if (push || pop || (command_valid && !held_valid))
            settle <= 3'd4;
        else if (settle != 3'd0)
            settle <= settle - 3'd1;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            if (held_valid && held_reached)
                assert (!queue_full)
                    else $error("window queue overflow at chip %0d", chip_count);
            if (window_take)
                assert (window_valid)
                    else $error("window taken while none was offered");
            if (chip_write && !queue_empty && !head_floating)
                assert (chip_count != head_end - (24'd1 << head_size) + 24'd512)
                    else $error("window ending at chip %0d overwritten before its load started", head_end);
            if (!queue_empty && !head_floating && settle == 3'd0 && deadline == 18'd0)
                assert (window_take)
                    else $error("deadline reached zero with the window ending at chip %0d unloaded", head_end);
        end
    end

endmodule
