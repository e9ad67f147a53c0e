// Line check of the picked command, hold bookkeeping and the allocation decision.
module xbar_slice_check #(
    parameter TRACKER_DEPTH = 20
) (
    input  wire                        clk,
    input  wire                        rst_n,
    input  wire                        port_rst_n,       // direct reset for the port valid
    input  wire                        pick_valid,
    input  wire [2:0]                  pick_cluster,
    input  wire [32:0]                 pick_line,
    input  wire                        pick_write,
    input  wire [263:0]                head_lines,       // bits 33c+32:33c
    input  wire [7:0]                  head_writes,
    input  wire [TRACKER_DEPTH-1:0]    entry_valid,
    input  wire [TRACKER_DEPTH-1:0]    entry_holds,
    input  wire [TRACKER_DEPTH-1:0]    entry_write,
    input  wire [33*TRACKER_DEPTH-1:0] entry_lines,
    input  wire [TRACKER_DEPTH-1:0]    entry_release,    // entries that stop holding their line now
    input  wire [5:0]                  entries_free,
    input  wire [15:0]                 slot_free,
    input  wire [4:0]                  read_slots_free,
    input  wire [3:0]                  write_slots_free,
    output wire                        read_room,        // a read may be picked now
    output wire                        write_room,       // a write may be picked now
    output wire [7:0]                  head_blocked,
    output wire                        allocate,
    output wire [TRACKER_DEPTH-1:0]    free_entry,
    output wire [4:0]                  free_entry_index,
    output wire [3:0]                  free_slot_index,
    output reg                         credit_valid,
    output reg  [2:0]                  credit_cluster
);

    reg  [7:0]               held;
    reg  [7:0]               older [0:7];      // bit c of row h: head h was first held before head c
    reg  [TRACKER_DEPTH-1:0] wait_entries [0:7];
    reg  [7:0]               wait_heads [0:7];
    reg  [TRACKER_DEPTH-1:0] entry_conflict;
    reg  [7:0]               older_than_pick;
    reg  [7:0]               head_conflict;
    reg  [7:0]               blocked;

    function [TRACKER_DEPTH-1:0] lowest_entry;
        input [TRACKER_DEPTH-1:0] vector;
        reg   [TRACKER_DEPTH-1:0] below;
        integer                   step;
        begin
            below = vector;
            for (step = 1; step < TRACKER_DEPTH; step = step * 2) begin
                below = below | (below << step);
            end
            lowest_entry = vector & ~(below << 1);
        end
    endfunction

    function [4:0] entry_number;
        input [TRACKER_DEPTH-1:0] onehot;
        integer bit_index;
        integer entry;
        begin
            for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin
                entry_number[bit_index] = 1'b0;
                for (entry = 0; entry < TRACKER_DEPTH; entry = entry + 1) begin
                    if ((entry >> bit_index) % 2 == 1) begin
                        entry_number[bit_index] = entry_number[bit_index] | onehot[entry];
                    end
                end
            end
        end
    endfunction

    function [15:0] lowest_slot;
        input [15:0] vector;
        reg   [15:0] below;
        integer      step;
        begin
            below = vector;
            for (step = 1; step < 16; step = step * 2) begin
                below = below | (below << step);
            end
            lowest_slot = vector & ~(below << 1);
        end
    endfunction

    function [3:0] slot_number;
        input [15:0] onehot;
        integer bit_index;
        integer slot;
        begin
            for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin
                slot_number[bit_index] = 1'b0;
                for (slot = 0; slot < 16; slot = slot + 1) begin
                    if ((slot >> bit_index) % 2 == 1) begin
                        slot_number[bit_index] = slot_number[bit_index] | onehot[slot];
                    end
                end
            end
        end
    endfunction

    // LINE COMPARE AGAINST THE TRACKER
    always @(*) begin : line_compare
        integer i;
        for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin
            entry_conflict[i] = entry_holds[i] & (entry_lines[33*i +: 33] == pick_line) & (pick_write | entry_write[i]);
        end
    end

    // LINE COMPARE AGAINST OLDER HELD HEADS
    // A fresh pick is younger than every held head. A held pick only looks at heads that
    // were held before it, so two held heads never wait for each other.
    wire [7:0] pick_onehot = 8'd1 << pick_cluster;
    wire       pick_held = |(held & pick_onehot);

    always @(*) begin : head_compare
        integer i;
        for (i = 0; i < 8; i = i + 1) begin
            older_than_pick[i] = held[i] & ~pick_onehot[i] & (~pick_held | (|(older[i] & pick_onehot)));
            head_conflict[i] = older_than_pick[i] & (head_lines[33*i +: 33] == pick_line) & (pick_write | head_writes[i]);
        end
    end

    wire conflict = pick_valid & ((|entry_conflict) | (|head_conflict));

    // ROOM FOR THE NEXT PICK
    // The command in the pick register is counted as if it allocates, so a command is picked
    // only when its entry and slot are certain at its check. A check that stalled for room
    // would hand the next free entry to whichever cluster the rotation had reached.
    wire pick_read = pick_valid & ~pick_write;
    wire pick_takes_write = pick_valid & pick_write;
    wire entry_room = pick_valid ? (|entries_free[5:1]) : (|entries_free);
    wire read_slot_room = pick_read ? (|read_slots_free[4:1]) : (|read_slots_free);
    wire write_slot_room = pick_takes_write ? (|write_slots_free[3:1]) : (|write_slots_free);

    assign read_room = entry_room & read_slot_room;
    assign write_room = entry_room & write_slot_room;

    // RESOURCES
    wire [15:0] free_slot = lowest_slot(slot_free);

    assign free_entry = lowest_entry(~entry_valid);
    assign free_entry_index = entry_number(free_entry);
    assign free_slot_index = slot_number(free_slot);
    assign allocate = pick_valid & ~conflict;

    // HOLD STATE
    wire [7:0] hold_onehot = conflict ? pick_onehot : 8'd0;
    wire [7:0] allocate_onehot = allocate ? pick_onehot : 8'd0;
    wire       fresh_hold = conflict & ~pick_held;

    always @(posedge clk) begin : hold_update
        integer i;
        if (!rst_n) begin
            held <= 8'd0;
            for (i = 0; i < 8; i = i + 1) begin
                older[i] <= 8'd0;
                wait_entries[i] <= {TRACKER_DEPTH{1'b0}};
                wait_heads[i] <= 8'd0;
            end
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                if (hold_onehot[i]) begin
                    held[i] <= 1'b1;
                    wait_entries[i] <= entry_conflict & ~entry_release;
                    wait_heads[i] <= head_conflict;
                end else begin
                    if (allocate_onehot[i]) begin
                        held[i] <= 1'b0;
                    end
                    wait_entries[i] <= wait_entries[i] & ~entry_release;
                    wait_heads[i] <= wait_heads[i] & ~allocate_onehot;
                end
                if (fresh_hold) begin
                    if (pick_onehot[i]) begin
                        older[i] <= 8'd0;
                    end else begin
                        older[i] <= (older[i] & ~pick_onehot) | ({8{held[i]}} & pick_onehot);
                    end
                end
            end
        end
    end

    always @(*) begin : blocked_heads
        integer i;
        for (i = 0; i < 8; i = i + 1) begin
            blocked[i] = held[i] & ((|wait_entries[i]) | (|wait_heads[i]));
        end
    end

    assign head_blocked = blocked;

    // CREDIT RETURN
    always @(posedge clk) begin
        if (!port_rst_n) begin
            credit_valid <= 1'b0;
        end else begin
            credit_valid <= allocate;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_cluster <= 3'd0;
        end else begin
            credit_cluster <= pick_cluster;
        end
    end

endmodule
