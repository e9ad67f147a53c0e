// Flop-based first-in first-out queue for short indices.
module xbar_slice_fifo #(
    parameter WIDTH = 5,
    parameter DEPTH = 16
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,               // only while not_empty
    output wire             not_empty,
    output wire [WIDTH-1:0] head_data
);

    function integer index_width;
        input integer size;
        integer remaining;
        begin
            index_width = 1;
            for (remaining = (size - 1) >> 1; remaining > 0; remaining = remaining >> 1) begin
                index_width = index_width + 1;
            end
        end
    endfunction

    localparam POINTER_WIDTH = index_width(DEPTH);
    localparam [31:0] LAST_ENTRY = DEPTH - 1;
    localparam [POINTER_WIDTH-1:0] LAST_INDEX = LAST_ENTRY[POINTER_WIDTH-1:0];

    reg [WIDTH-1:0]         entry [0:DEPTH-1];
    reg [POINTER_WIDTH-1:0] write_pointer;
    reg [POINTER_WIDTH-1:0] read_pointer;
    reg                     filled;            // at least one entry

    wire [POINTER_WIDTH-1:0] write_next = (write_pointer == LAST_INDEX) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
    wire [POINTER_WIDTH-1:0] read_next = (read_pointer == LAST_INDEX) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;

    // STORAGE
    always @(posedge clk) begin : storage
        integer index;
        for (index = 0; index < DEPTH; index = index + 1) begin
            if (!rst_n) begin
                entry[index] <= {WIDTH{1'b0}};
            end else if (push && write_pointer == index[POINTER_WIDTH-1:0]) begin
                entry[index] <= push_data;
            end
        end
    end

    // POINTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= {POINTER_WIDTH{1'b0}};
            read_pointer <= {POINTER_WIDTH{1'b0}};
            filled <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_next;
            end
            if (pop) begin
                read_pointer <= read_next;
            end
            if (push) begin
                filled <= 1'b1;
            end else if (pop) begin
                filled <= (read_next != write_pointer);
            end
        end
    end

    assign not_empty = filled;
    assign head_data = entry[read_pointer];

endmodule
