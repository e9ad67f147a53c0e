// Command input register, eight cluster queues and the round-robin pick.
module xbar_slice_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         bus_valid,
    input  wire [2:0]   bus_cluster,
    input  wire [63:0]  bus_data,
    input  wire [7:0]   head_blocked,      // held and still waiting
    input  wire         read_room,         // an entry and a read slot remain for a new pick
    input  wire         write_room,        // an entry and a write slot remain for a new pick
    input  wire         consume,           // the picked head leaves for the tracker
    output reg          pick_valid,
    output reg  [2:0]   pick_cluster,
    output reg  [63:0]  pick_data,
    output wire [263:0] head_lines,        // bits 33c+32:33c, line of the head of cluster c
    output wire [7:0]   head_writes,
    output wire         holding
);

    reg  [7:0]  head_valid;
    reg  [63:0] head_data [0:7];
    reg  [4:0]  stored_count [0:7];
    reg  [3:0]  write_pointer [0:7];
    reg  [3:0]  read_pointer [0:7];
    reg         command_valid;
    reg  [2:0]  command_cluster;
    reg  [63:0] command_data;
    reg         refill_valid;
    reg  [2:0]  refill_cluster;
    reg  [7:0]  read_rotate_mask;          // clusters after the last read grant
    reg  [7:0]  write_rotate_mask;         // clusters after the last write grant
    reg         last_grant_write;
    reg  [7:0]  region_empty;
    reg  [63:0] head_choice;
    wire [63:0] memory_read_data;

    function [7:0] lowest_one;
        input [7:0] vector;
        reg   [7:0] below;
        integer     step;
        begin
            below = vector;
            for (step = 1; step < 8; step = step * 2) begin
                below = below | (below << step);
            end
            lowest_one = vector & ~(below << 1);
        end
    endfunction

    function [7:0] positions_above;
        input [7:0] onehot;
        reg   [7:0] reach;
        integer     step;
        begin
            reach = onehot;
            for (step = 1; step < 8; step = step * 2) begin
                reach = reach | (reach << step);
            end
            positions_above = reach << 1;
        end
    endfunction

    function [2:0] cluster_number;
        input [7:0] onehot;
        integer bit_index;
        integer cluster;
        begin
            for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin
                cluster_number[bit_index] = 1'b0;
                for (cluster = 0; cluster < 8; cluster = cluster + 1) begin
                    if ((cluster >> bit_index) % 2 == 1) begin
                        cluster_number[bit_index] = cluster_number[bit_index] | onehot[cluster];
                    end
                end
            end
        end
    endfunction

    // COMMAND INPUT
    always @(posedge clk) begin
        if (!rst_n) begin
            command_valid <= 1'b0;
            command_cluster <= 3'd0;
            command_data <= 64'd0;
        end else begin
            command_valid <= bus_valid;
            command_cluster <= bus_cluster;
            command_data <= bus_data;
        end
    end

    // QUEUE ROUTING
    // A command goes straight to an empty head only when nothing of its cluster is stored or
    // on its way back from the memory, so the cluster's order holds.
    wire [7:0] command_onehot = command_valid ? (8'd1 << command_cluster) : 8'd0;
    wire [7:0] refill_onehot = refill_valid ? (8'd1 << refill_cluster) : 8'd0;
    wire [7:0] bypass_onehot = command_onehot & ~head_valid & region_empty & ~refill_onehot;
    wire [7:0] store_onehot = command_onehot & ~bypass_onehot;
    wire       store_command = |store_onehot;

    // REFILL REQUEST
    wire [7:0] refill_need = ~head_valid & ~region_empty & ~refill_onehot;
    wire [7:0] refill_request = lowest_one(refill_need);
    wire       refill_start = |refill_need;
    wire [2:0] refill_request_cluster = cluster_number(refill_request);

    xbar_sram_128x64 u_queue_memory (
        .clk          (clk),
        .write_enable (store_command),
        .write_addr   ({command_cluster, write_pointer[command_cluster]}),
        .write_data   (command_data),
        .read_enable  (refill_start),
        .read_addr    ({refill_request_cluster, read_pointer[refill_request_cluster]}),
        .read_data    (memory_read_data)
    );

    // REGION POINTERS
    always @(posedge clk) begin : region_update
        integer c;
        if (!rst_n) begin
            for (c = 0; c < 8; c = c + 1) begin
                stored_count[c] <= 5'd0;
                write_pointer[c] <= 4'd0;
                read_pointer[c] <= 4'd0;
            end
            region_empty <= 8'hff;
            refill_valid <= 1'b0;
            refill_cluster <= 3'd0;
        end else begin
            for (c = 0; c < 8; c = c + 1) begin
                if (store_onehot[c]) begin
                    write_pointer[c] <= write_pointer[c] + 4'd1;
                end
                if (refill_request[c]) begin
                    read_pointer[c] <= read_pointer[c] + 4'd1;
                end
                if (store_onehot[c] && !refill_request[c]) begin
                    stored_count[c] <= stored_count[c] + 5'd1;
                    region_empty[c] <= 1'b0;
                end else if (!store_onehot[c] && refill_request[c]) begin
                    stored_count[c] <= stored_count[c] - 5'd1;
                    region_empty[c] <= (stored_count[c] == 5'd1);
                end
            end
            refill_valid <= refill_start;
            refill_cluster <= refill_request_cluster;
        end
    end

    // ROUND-ROBIN PICK
    // An empty head is picked only through the bypass, so it takes the kind of the input command.
    wire [7:0] pick_onehot = pick_valid ? (8'd1 << pick_cluster) : 8'd0;
    wire [7:0] head_kind_write = (head_valid & head_writes) | (~head_valid & {8{command_data[63]}});
    wire [7:0] read_ready = ~head_kind_write & {8{read_room}};
    wire [7:0] write_ready = head_kind_write & {8{write_room}};
    wire [7:0] open_heads = (head_valid | bypass_onehot) & ~head_blocked & ~pick_onehot;

    // Reads and writes rotate separately and alternate when both can be picked. With one
    // rotation, writes picked while the read buffer is full would move the turn past the
    // waiting reads, and the first read after each write would always go to the same cluster.
    wire [7:0] read_candidate = open_heads & read_ready;
    wire [7:0] write_candidate = open_heads & write_ready;
    wire [7:0] read_after = read_candidate & read_rotate_mask;
    wire [7:0] write_after = write_candidate & write_rotate_mask;
    wire [7:0] read_grant = (|read_after) ? lowest_one(read_after) : lowest_one(read_candidate);
    wire [7:0] write_grant = (|write_after) ? lowest_one(write_after) : lowest_one(write_candidate);
    wire       grant_write = last_grant_write ? ~(|read_candidate) : (|write_candidate);
    wire [7:0] grant = (write_grant & {8{grant_write}}) | (read_grant & {8{~grant_write}});
    wire       grant_valid = (|read_candidate) | (|write_candidate);
    wire [2:0] grant_cluster = cluster_number(grant);
    wire       grant_from_input = |(grant & ~head_valid);

    always @(*) begin : head_select
        integer c;
        head_choice = grant_from_input ? command_data : 64'd0;
        for (c = 0; c < 8; c = c + 1) begin
            head_choice = head_choice | ({64{grant[c] & head_valid[c]}} & head_data[c]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
            pick_cluster <= 3'd0;
            pick_data <= 64'd0;
            read_rotate_mask <= 8'd0;
            write_rotate_mask <= 8'd0;
            last_grant_write <= 1'b0;
        end else begin
            pick_valid <= grant_valid;
            if (grant_valid) begin
                pick_cluster <= grant_cluster;
                pick_data <= head_choice;
                last_grant_write <= grant_write;
            end
            if (grant_valid && grant_write) begin
                write_rotate_mask <= positions_above(grant);
            end
            if (grant_valid && !grant_write) begin
                read_rotate_mask <= positions_above(grant);
            end
        end
    end

    // HEADS
    wire [7:0] consume_onehot = consume ? pick_onehot : 8'd0;

    always @(posedge clk) begin : head_update
        integer c;
        if (!rst_n) begin
            head_valid <= 8'd0;
            for (c = 0; c < 8; c = c + 1) begin
                head_data[c] <= 64'd0;
            end
        end else begin
            for (c = 0; c < 8; c = c + 1) begin
                if (refill_onehot[c]) begin
                    head_valid[c] <= 1'b1;
                    head_data[c] <= memory_read_data;
                end else if (bypass_onehot[c]) begin
                    head_valid[c] <= 1'b1;
                    head_data[c] <= command_data;
                end else if (consume_onehot[c]) begin
                    head_valid[c] <= 1'b0;
                end
            end
        end
    end

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : head_port
            assign head_lines[33*g+32:33*g] = head_data[g][39:7];
            assign head_writes[g] = head_data[g][63];
        end
    endgenerate

    assign holding = command_valid | (|head_valid) | ~(&region_empty) | refill_valid | pick_valid;

endmodule
