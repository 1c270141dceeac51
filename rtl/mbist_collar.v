module mbist_collar #(
    parameter ADDRESS_BITS = 9
) (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       command_select,
    input  wire                       command_valid,
    input  wire                       command_write,
    input  wire                       command_value,
    input  wire                       command_first,
    input  wire                       command_advance,
    input  wire                       command_down,
    output wire [ADDRESS_BITS+34:0]   control,
    input  wire [31:0]                read_data,
    output wire                       busy,
    output reg                        fail
);

    localparam [ADDRESS_BITS-1:0] LAST = {ADDRESS_BITS{1'b1}};

    reg                     select;
    reg                     access;
    reg                     write;
    reg [ADDRESS_BITS-1:0]  address;
    reg                     value;
    reg                     in_range;
    reg                     check_1;
    reg                     check_2;
    reg                     expect_1;
    reg                     expect_2;

    wire at_end = command_down ? address == {ADDRESS_BITS{1'b0}} : address == LAST;

    // address counter and port registers, kept in every collar because synthesis would
    // otherwise merge the collars' equal registers into one that drives all nine memories
    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select <= 1'b0;
            access <= 1'b0;
            write <= 1'b0;
            address <= {ADDRESS_BITS{1'b0}};
            value <= 1'b0;
            in_range <= 1'b0;
        end else begin
            select <= command_select;
            write <= command_write;
            value <= command_value;
            if (command_valid && command_first) begin
                address <= command_down ? LAST : {ADDRESS_BITS{1'b0}};
                in_range <= 1'b1;
                access <= 1'b1;
            end else if (command_valid && command_advance && (!in_range || at_end)) begin
                in_range <= 1'b0;
                access <= 1'b0;
            end else if (command_valid && command_advance) begin
                address <= command_down ? address - 1'b1 : address + 1'b1;
                access <= 1'b1;
            end else begin
                access <= command_valid && in_range;
            end
        end
    end

    assign control = {select, access, write, address, {32{value}}};

    // compare two cycles after each read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_1 <= 1'b0;
            check_2 <= 1'b0;
            expect_1 <= 1'b0;
            expect_2 <= 1'b0;
            fail <= 1'b0;
        end else begin
            check_1 <= access && !write;
            check_2 <= check_1;
            expect_1 <= value;
            expect_2 <= expect_1;
            if (!select)
                fail <= 1'b0;
            else if (check_2 && (expect_2 ? ~&read_data : |read_data))
                fail <= 1'b1;
        end
    end

    assign busy = access || check_1 || check_2;

endmodule
