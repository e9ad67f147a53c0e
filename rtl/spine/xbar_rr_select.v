// Round-robin choice among eight requests, starting after the last grant.
module xbar_rr_select (
    input  wire [7:0] request,
    input  wire [7:0] start_mask,       // positions after the last grant
    output reg  [7:0] grant,
    output reg  [7:0] next_mask
);

    reg [7:0] masked;
    reg [7:0] first_masked;
    reg [7:0] first_any;
    reg       found_masked;
    reg       found_any;
    reg       below;
    integer   i;

    always @(*) begin
        masked = request & start_mask;
        found_masked = 1'b0;
        found_any = 1'b0;
        for (i = 0; i < 8; i = i + 1) begin
            first_masked[i] = masked[i] & ~found_masked;
            found_masked = found_masked | masked[i];
            first_any[i] = request[i] & ~found_any;
            found_any = found_any | request[i];
        end
        grant = found_masked ? first_masked : first_any;

        // THERMOMETER ABOVE THE GRANT
        below = 1'b0;
        for (i = 0; i < 8; i = i + 1) begin
            next_mask[i] = below;
            below = below | grant[i];
        end
    end

endmodule
