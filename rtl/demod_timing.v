module demod_timing (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       track,
    input  wire       measure,
    input  wire [1:0] result_lean,
    input  wire       vote,
    input  wire       transfer,
    output wire       step,
    output wire       step_earlier,
    output reg        toggle
);

    reg  late;
    reg  early;
    reg  last_late;
    reg  last_early;
    reg  requested;
    reg  pending;

    assign step         = vote && ((late && last_late) || (early && last_early));
    assign step_earlier = late;

    // lean of the result in hand
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late  <= 1'b0;
            early <= 1'b0;
        end else if (measure) begin
            late  <= result_lean[1];
            early <= result_lean[0];
        end
    end

    // two votes in a row to one side
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_late  <= 1'b0;
            last_early <= 1'b0;
        end else if (!track) begin
            last_late  <= 1'b0;
            last_early <= 1'b0;
        end else if (vote) begin
            last_late  <= late && !last_late;
            last_early <= early && !last_early;
        end
    end

    // The phase toggles at the first hand-over after the schedule has taken the step. That
    // hand-over comes as the chip count reaches the end of the last window handed over, so no
    // window handed over mixes the two phases.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            requested <= 1'b0;
            pending   <= 1'b0;
            toggle    <= 1'b0;
        end else begin
            requested <= step;
            toggle    <= pending && transfer;
            if (!track)
                pending <= 1'b0;
            else if (requested)
                pending <= 1'b1;
            else if (transfer)
                pending <= 1'b0;
        end
    end

endmodule
