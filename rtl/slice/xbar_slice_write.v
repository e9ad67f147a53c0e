// Write pulls, write-bus capture, write buffer and the target write-data port.
module xbar_slice_write (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          port_rst_n,           // direct reset for the port valids

    input  wire          allocate_write,
    input  wire [4:0]    allocate_index,
    input  wire [2:0]    allocate_cluster,
    input  wire [5:0]    allocate_tag,
    input  wire [2:0]    allocate_beats,       // beats minus one
    output reg  [3:0]    write_slots_free,

    output reg           pull_valid,
    output reg  [2:0]    pull_cluster,
    output reg  [5:0]    pull_tag,

    input  wire [7:0]    wbus_valid,
    input  wire [7:0]    wbus_last,
    input  wire [1023:0] wbus_data,

    output wire          write_command_valid,
    output wire [4:0]    write_command_index,
    input  wire          write_command_pop,
    input  wire          write_command_sent,

    output reg           tg_wr_valid,
    input  wire          tg_wr_ready,
    output reg  [127:0]  tg_wr_data,
    output reg  [4:0]    tg_wr_tag,
    output reg           tg_wr_last,

    output wire          holding
);

    // Writes stay in one list in allocation order. Pulls, data arrival, the command port
    // and the data stream all take them in that order, so list position p is also the
    // write buffer slot (beats 8p to 8p+7).
    reg  [4:0]   list_index [0:7];
    reg  [2:0]   list_cluster [0:7];
    reg  [5:0]   list_tag [0:7];
    reg  [2:0]   list_beats [0:7];
    reg  [3:0]   allocate_pointer;
    reg  [3:0]   pull_pointer;             // next write to pull
    reg  [3:0]   data_pointer;             // oldest write whose data is arriving
    reg  [3:0]   command_pointer;          // next write for the command port
    reg  [3:0]   sent_pointer;             // writes whose command has transferred
    reg  [3:0]   stream_pointer;           // oldest write whose data is not yet read out
    reg  [7:0]   bus_select;               // one-hot cluster of the open pulls
    reg          beat_valid;
    reg          beat_last;
    reg  [127:0] beat_data;
    reg  [2:0]   beat_count;
    reg  [2:0]   stream_beat;
    reg          memory_valid;             // read data waiting at the buffer outputs
    reg  [4:0]   memory_tag;
    reg          memory_last;
    reg          skid_valid;
    reg  [127:0] skid_data;
    reg  [4:0]   skid_tag;
    reg          skid_last;
    reg  [127:0] bus_choice;
    wire [63:0]  low_read_data;
    wire [63:0]  high_read_data;

    // WRITE LIST
    always @(posedge clk) begin : list_update
        integer i;
        if (!rst_n) begin
            allocate_pointer <= 4'd0;
            for (i = 0; i < 8; i = i + 1) begin
                list_index[i] <= 5'd0;
                list_cluster[i] <= 3'd0;
                list_tag[i] <= 6'd0;
                list_beats[i] <= 3'd0;
            end
        end else if (allocate_write) begin
            allocate_pointer <= allocate_pointer + 4'd1;
            list_index[allocate_pointer[2:0]] <= allocate_index;
            list_cluster[allocate_pointer[2:0]] <= allocate_cluster;
            list_tag[allocate_pointer[2:0]] <= allocate_tag;
            list_beats[allocate_pointer[2:0]] <= allocate_beats;
        end
    end

    // PULL REQUESTS
    // At most two pulls are open and both name one cluster, so beats arrive on one bus in
    // pull order.
    wire [3:0] open_pulls = pull_pointer - data_pointer;
    wire [2:0] next_cluster = list_cluster[pull_pointer[2:0]];
    wire [7:0] next_onehot = 8'd1 << next_cluster;
    wire       pull_waiting = (pull_pointer != allocate_pointer);
    wire       same_bus = |(next_onehot & bus_select);
    wire       pull_go = pull_waiting & ((open_pulls == 4'd0) | ((open_pulls == 4'd1) & same_bus));

    always @(posedge clk) begin
        if (!port_rst_n) begin
            pull_valid <= 1'b0;
        end else begin
            pull_valid <= pull_go;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pull_cluster <= 3'd0;
            pull_tag <= 6'd0;
            pull_pointer <= 4'd0;
            bus_select <= 8'd0;
        end else begin
            if (pull_go) begin
                pull_cluster <= next_cluster;
                pull_tag <= list_tag[pull_pointer[2:0]];
                pull_pointer <= pull_pointer + 4'd1;
                bus_select <= next_onehot;
            end
        end
    end

    // WRITE-BUS CAPTURE
    always @(*) begin : bus_select_mux
        integer i;
        bus_choice = 128'd0;
        for (i = 0; i < 8; i = i + 1) begin
            bus_choice = bus_choice | ({128{bus_select[i]}} & wbus_data[128*i +: 128]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_last <= 1'b0;
            beat_data <= 128'd0;
        end else begin
            beat_valid <= |(wbus_valid & bus_select);
            beat_last <= |(wbus_last & bus_select);
            beat_data <= bus_choice;
        end
    end

    // WRITE BUFFER
    wire [5:0] fill_address = {data_pointer[2:0], beat_count};
    wire [5:0] drain_address = {stream_pointer[2:0], stream_beat};
    wire       stream_waiting = (stream_pointer != sent_pointer);
    wire       output_full = tg_wr_valid & skid_valid;
    wire       memory_move = memory_valid & ~output_full;
    wire       stream_issue = stream_waiting & (~memory_valid | memory_move);
    wire       stream_last = (stream_beat == list_beats[stream_pointer[2:0]]);

    xbar_sram_64x64 u_write_low (
        .clk          (clk),
        .write_enable (beat_valid),
        .write_addr   (fill_address),
        .write_data   (beat_data[63:0]),
        .read_enable  (stream_issue),
        .read_addr    (drain_address),
        .read_data    (low_read_data)
    );

    xbar_sram_64x64 u_write_high (
        .clk          (clk),
        .write_enable (beat_valid),
        .write_addr   (fill_address),
        .write_data   (beat_data[127:64]),
        .read_enable  (stream_issue),
        .read_addr    (drain_address),
        .read_data    (high_read_data)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_count <= 3'd0;
            data_pointer <= 4'd0;
        end else if (beat_valid) begin
            if (beat_last) begin
                beat_count <= 3'd0;
                data_pointer <= data_pointer + 4'd1;
            end else begin
                beat_count <= beat_count + 3'd1;
            end
        end
    end

    // FREE SLOT COUNT
    // A released slot is added a cycle late, as in the tracker's count.
    reg        slot_released;
    wire [3:0] slots_counted = write_slots_free + {3'd0, slot_released};

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_released <= 1'b0;
            write_slots_free <= 4'd8;
        end else begin
            slot_released <= stream_issue & stream_last;
            if (allocate_write) begin
                write_slots_free <= slots_counted - 4'd1;
            end else begin
                write_slots_free <= slots_counted;
            end
        end
    end

    // COMMAND HAND-OFF
    assign write_command_valid = (command_pointer != data_pointer);
    assign write_command_index = list_index[command_pointer[2:0]];

    always @(posedge clk) begin
        if (!rst_n) begin
            command_pointer <= 4'd0;
            sent_pointer <= 4'd0;
        end else begin
            if (write_command_pop) begin
                command_pointer <= command_pointer + 4'd1;
            end
            if (write_command_sent) begin
                sent_pointer <= sent_pointer + 4'd1;
            end
        end
    end

    // DATA STREAM
    // A write's data is read out only after its command has transferred. The slot is free
    // once its last beat sits in the buffer output, because the list entry is not read again.
    always @(posedge clk) begin
        if (!rst_n) begin
            stream_pointer <= 4'd0;
            stream_beat <= 3'd0;
            memory_valid <= 1'b0;
            memory_tag <= 5'd0;
            memory_last <= 1'b0;
        end else begin
            if (stream_issue) begin
                memory_valid <= 1'b1;
                memory_tag <= list_index[stream_pointer[2:0]];
                memory_last <= stream_last;
                if (stream_last) begin
                    stream_beat <= 3'd0;
                    stream_pointer <= stream_pointer + 4'd1;
                end else begin
                    stream_beat <= stream_beat + 3'd1;
                end
            end else if (memory_move) begin
                memory_valid <= 1'b0;
            end
        end
    end

    // PORT REGISTER AND SKID
    wire output_fire = tg_wr_valid & tg_wr_ready;
    wire output_open = ~tg_wr_valid | output_fire;
    wire load_from_skid = skid_valid & output_fire;
    wire load_from_memory = memory_move & output_open & ~skid_valid;
    wire fill_skid = memory_move & ~output_open;

    always @(posedge clk) begin
        if (!port_rst_n) begin
            tg_wr_last <= 1'b0;
        end else if (load_from_skid) begin
            tg_wr_last <= skid_last;
        end else if (load_from_memory) begin
            tg_wr_last <= memory_last;
        end
    end

    always @(posedge clk) begin
        if (!port_rst_n) begin
            tg_wr_valid <= 1'b0;
        end else if (output_open) begin
            tg_wr_valid <= skid_valid | memory_move;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tg_wr_data <= 128'd0;
            tg_wr_tag <= 5'd0;
            skid_valid <= 1'b0;
            skid_data <= 128'd0;
            skid_tag <= 5'd0;
            skid_last <= 1'b0;
        end else begin
            if (load_from_skid) begin
                tg_wr_data <= skid_data;
                tg_wr_tag <= skid_tag;
            end else if (load_from_memory) begin
                tg_wr_data <= {high_read_data, low_read_data};
                tg_wr_tag <= memory_tag;
            end
            if (load_from_skid) begin
                skid_valid <= 1'b0;
            end else if (fill_skid) begin
                skid_valid <= 1'b1;
                skid_data <= {high_read_data, low_read_data};
                skid_tag <= memory_tag;
                skid_last <= memory_last;
            end
        end
    end

    assign holding = (allocate_pointer != stream_pointer) | beat_valid | memory_valid | tg_wr_valid | skid_valid | pull_valid | slot_released;

endmodule
