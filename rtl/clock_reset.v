module clock_reset (
    input  wire       clk,
    input  wire       host_clk,
    input  wire       rst_n,
    input  wire       scan_mode,
    input  wire       core_reset_command,
    input  wire       core_release_command,
    input  wire       link_reset_command,
    input  wire       ctl_shift_a,
    input  wire       ctl_shift_b,
    output wire       core_rst_n,
    output wire       host_rst_n,
    output wire       host_power_rst_n,
    output reg        core_hold,
    output reg  [4:0] phase,
    output reg  [2:0] ctl_phase,
    output reg        sample_clk_a,
    output reg        sample_clk_b,
    output reg        ctl_clk_a,
    output reg        ctl_clk_b
);

    reg  link_hold;
    reg  [1:0] link_count;

    // host-domain reset that only rst_n asserts
    sync_reset u_host_power_reset (
        .clk             (host_clk),
        .reset_request_n (rst_n),
        .scan_mode       (scan_mode),
        .scan_reset_n    (rst_n),
        .reset_n         (host_power_rst_n)
    );

    // core reset request
    always @(posedge host_clk or negedge host_power_rst_n) begin
        if (!host_power_rst_n)
            core_hold <= 1'b0;
        else if (core_reset_command)
            core_hold <= 1'b1;
        else if (core_release_command)
            core_hold <= 1'b0;
    end

    // link reset stretch
    always @(posedge host_clk or negedge host_power_rst_n) begin
        if (!host_power_rst_n) begin
            link_hold <= 1'b0;
            link_count <= 2'd0;
        end else if (link_reset_command) begin
            link_hold <= 1'b1;
            link_count <= 2'd3;
        end else begin
            link_hold <= link_count != 2'd0;
            if (link_count != 2'd0)
                link_count <= link_count - 2'd1;
        end
    end

    // domain resets
    sync_reset u_core_reset (
        .clk             (clk),
        .reset_request_n (rst_n & ~core_hold),
        .scan_mode       (scan_mode),
        .scan_reset_n    (rst_n),
        .reset_n         (core_rst_n)
    );

    sync_reset u_host_reset (
        .clk             (host_clk),
        .reset_request_n (rst_n & ~link_hold),
        .scan_mode       (scan_mode),
        .scan_reset_n    (rst_n),
        .reset_n         (host_rst_n)
    );

    // divider, held at phase 17 so that the first edge after reset starts a sample period
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            phase <= 5'd17;
            ctl_phase <= 3'd5;
        end else begin
            if (phase == 5'd17)
                phase <= 5'd0;
            else
                phase <= phase + 5'd1;
            if (ctl_phase == 3'd5)
                ctl_phase <= 3'd0;
            else
                ctl_phase <= ctl_phase + 3'd1;
        end
    end

    // sample clocks, one register for each pad side
    (* keep *)
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            sample_clk_a <= 1'b0;
        else
            sample_clk_a <= phase == 5'd17 || phase < 5'd8;
    end

    (* keep *)
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            sample_clk_b <= 1'b0;
        else
            sample_clk_b <= phase == 5'd17 || phase < 5'd8;
    end

    // control clocks rise where the control phase becomes 0 and fall where it becomes 3
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ctl_clk_a <= 1'b0;
            ctl_clk_b <= 1'b0;
        end else if (ctl_phase == 3'd5) begin
            ctl_clk_a <= ctl_shift_a;
            ctl_clk_b <= ctl_shift_b;
        end else if (ctl_phase == 3'd2) begin
            ctl_clk_a <= 1'b0;
            ctl_clk_b <= 1'b0;
        end
    end

endmodule
