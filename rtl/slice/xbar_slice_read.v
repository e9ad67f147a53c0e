// Target response port, read buffer, return jobs and the return stream.
module xbar_slice_read #(
    parameter TRACKER_DEPTH = 20
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_rst_n,        // direct reset for the port valid

    input  wire         tg_rd_valid,
    input  wire         tg_rd_ready,
    input  wire [127:0] tg_rd_data,
    input  wire [4:0]   tg_rd_tag,
    input  wire         tg_rd_last,
    input  wire [1:0]   tg_rd_resp,

    input  wire         allocate_read,
    input  wire [3:0]   allocate_slot,
    input  wire [2:0]   allocate_cluster,
    input  wire [5:0]   allocate_tag,
    output wire [15:0]  slot_free,
    output reg  [4:0]   read_slots_free,

    output wire [4:0]   response_index,
    output wire [1:0]   response_code,
    input  wire         response_write,
    input  wire         response_started,
    input  wire [3:0]   response_slot,
    input  wire [2:0]   response_cluster,
    input  wire [5:0]   response_tag,
    output wire         read_beat,
    output wire         read_done,
    output wire         completion_arrived,

    output wire [4:0]   job_index,
    input  wire [2:0]   job_cluster,
    input  wire [5:0]   job_tag,
    input  wire [1:0]   job_code,
    output wire         completion_sent,
    output wire [4:0]   completion_sent_index,

    output reg          ret_valid,
    input  wire [1:0]   ret_ready,
    output reg  [2:0]   ret_cluster,
    output reg  [5:0]   ret_tag,
    output reg  [127:0] ret_data,
    output reg          ret_last,
    output reg  [1:0]   ret_resp,

    output wire         holding
);

    localparam JOB_DEPTH = 16 + TRACKER_DEPTH;

    reg          in_valid;
    reg  [4:0]   in_tag;
    reg  [127:0] in_data;
    reg          in_last;
    reg  [1:0]   in_code;
    reg  [15:0]  slot_used;
    reg  [3:0]   slot_count [0:15];        // beats arrived
    reg  [15:0]  slot_done;                // last beat arrived
    reg  [2:0]   slot_cluster [0:15];
    reg  [5:0]   slot_tag [0:15];
    reg  [1:0]   beat_code [0:127];
    reg          current_valid;
    reg          current_write;
    reg  [4:0]   current_index;            // read buffer slot, or tracker entry of a completion
    reg  [2:0]   current_beat;
    reg  [2:0]   current_cluster;
    reg  [5:0]   current_tag;
    reg  [1:0]   current_code;
    reg          memory_valid;             // read data waiting at the buffer outputs
    reg  [2:0]   memory_cluster;
    reg  [5:0]   memory_tag;
    reg          memory_last;
    reg  [1:0]   memory_code;
    reg          skid_valid;
    reg  [2:0]   skid_cluster;
    reg  [5:0]   skid_tag;
    reg  [127:0] skid_data;
    reg          skid_last;
    reg  [1:0]   skid_code;
    reg  [2:0]   enqueue_cluster;
    reg  [5:0]   enqueue_tag;
    reg  [127:0] enqueue_data;
    reg          enqueue_last;
    reg  [1:0]   enqueue_code;
    wire [63:0]  low_read_data;
    wire [63:0]  high_read_data;
    wire         job_waiting;
    wire [5:0]   job_head;

    // RESPONSE INPUT
    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_tag <= 5'd0;
            in_data <= 128'd0;
            in_last <= 1'b0;
            in_code <= 2'd0;
        end else begin
            in_valid <= tg_rd_valid & tg_rd_ready;
            in_tag <= tg_rd_tag;
            in_data <= tg_rd_data;
            in_last <= tg_rd_last;
            in_code <= tg_rd_resp;
        end
    end

    assign response_index = in_tag;
    assign response_code = in_code;

    assign read_beat = in_valid & ~response_write;
    wire       completion = in_valid & response_write;
    wire [2:0] beat_number = slot_count[response_slot][2:0];
    wire [6:0] fill_address = {response_slot, beat_number};
    wire       new_job = (read_beat & ~response_started) | completion;

    assign read_done = read_beat & in_last;
    assign completion_arrived = completion;

    // RETURN JOB SELECTION
    // The current job is served to its end. A job that arrives while the stream is idle
    // starts at once, and a read beat that the stream is ready for skips the buffer.
    wire [3:0] current_slot = current_index[3:0];
    wire [3:0] current_arrived = slot_count[current_slot];
    wire       stream_idle = ~current_valid & ~job_waiting;
    wire       start_direct = new_job & stream_idle;
    wire       output_full = ret_valid & skid_valid;
    wire       memory_move = memory_valid & ~output_full;
    wire       lane_clear = ~memory_valid & ~output_full;
    wire       current_read = current_valid & ~current_write;
    wire       beat_stored = (current_arrived > {1'b0, current_beat});
    wire       issue = current_read & beat_stored & (~memory_valid | memory_move);
    wire       issue_last = slot_done[current_slot] & (current_arrived == {1'b0, current_beat} + 4'd1);
    wire       follow = current_read & (current_slot == response_slot) & (current_beat == current_arrived[2:0]) & read_beat;
    wire       bypass_follow = follow & lane_clear;
    wire       bypass_start = start_direct & read_beat & lane_clear;
    wire       completion_issue = current_valid & current_write & lane_clear;
    wire       enqueue = memory_move | bypass_follow | bypass_start | completion_issue;
    wire       finish = (issue & issue_last) | (bypass_follow & in_last) | completion_issue;
    wire       slot_release = (issue & issue_last) | (bypass_follow & in_last) | (bypass_start & in_last);
    wire [3:0] release_slot = bypass_start ? response_slot : current_slot;
    wire       job_pop = ~current_valid & job_waiting;
    wire       job_push = new_job & ~start_direct;
    wire [5:0] job_entry = {response_write, response_write ? in_tag : {1'b0, response_slot}};

    assign job_index = job_head[4:0];
    assign completion_sent = completion_issue;
    assign completion_sent_index = current_index;

    xbar_slice_fifo #(
        .WIDTH (6),
        .DEPTH (JOB_DEPTH)
    ) u_jobs (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (job_push),
        .push_data (job_entry),
        .pop       (job_pop),
        .not_empty (job_waiting),
        .head_data (job_head)
    );

    // READ BUFFER
    wire [6:0] drain_address = {current_slot, current_beat};

    xbar_sram_128x64 u_read_low (
        .clk          (clk),
        .write_enable (read_beat),
        .write_addr   (fill_address),
        .write_data   (in_data[63:0]),
        .read_enable  (issue),
        .read_addr    (drain_address),
        .read_data    (low_read_data)
    );

    xbar_sram_128x64 u_read_high (
        .clk          (clk),
        .write_enable (read_beat),
        .write_addr   (fill_address),
        .write_data   (in_data[127:64]),
        .read_enable  (issue),
        .read_addr    (drain_address),
        .read_data    (high_read_data)
    );

    // SLOTS
    wire [15:0] allocate_onehot = allocate_read ? (16'd1 << allocate_slot) : 16'd0;
    wire [15:0] fill_onehot = read_beat ? (16'd1 << response_slot) : 16'd0;
    wire [15:0] release_onehot = slot_release ? (16'd1 << release_slot) : 16'd0;

    always @(posedge clk) begin : slot_update
        integer s;
        if (!rst_n) begin
            slot_used <= 16'd0;
            slot_done <= 16'd0;
            for (s = 0; s < 16; s = s + 1) begin
                slot_count[s] <= 4'd0;
                slot_cluster[s] <= 3'd0;
                slot_tag[s] <= 6'd0;
            end
        end else begin
            for (s = 0; s < 16; s = s + 1) begin
                if (allocate_onehot[s]) begin
                    slot_used[s] <= 1'b1;
                    slot_done[s] <= 1'b0;
                    slot_count[s] <= 4'd0;
                    slot_cluster[s] <= allocate_cluster;
                    slot_tag[s] <= allocate_tag;
                end else begin
                    if (fill_onehot[s]) begin
                        slot_count[s] <= slot_count[s] + 4'd1;
                        if (in_last) begin
                            slot_done[s] <= 1'b1;
                        end
                    end
                    if (release_onehot[s]) begin
                        slot_used[s] <= 1'b0;
                    end
                end
            end
        end
    end

    assign slot_free = ~slot_used;

    // FREE SLOT COUNT
    // A released slot is added a cycle late, as in the tracker's count.
    reg        slot_released;
    wire [4:0] slots_counted = read_slots_free + {4'd0, slot_released};

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_released <= 1'b0;
            read_slots_free <= 5'd16;
        end else begin
            slot_released <= slot_release;
            if (allocate_read) begin
                read_slots_free <= slots_counted - 5'd1;
            end else begin
                read_slots_free <= slots_counted;
            end
        end
    end

    // RESPONSE CODES
    always @(posedge clk) begin : code_update
        integer s;
        if (!rst_n) begin
            for (s = 0; s < 128; s = s + 1) begin
                beat_code[s] <= 2'd0;
            end
        end else if (read_beat) begin
            beat_code[fill_address] <= in_code;
        end
    end

    // CURRENT JOB
    always @(posedge clk) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            current_write <= 1'b0;
            current_index <= 5'd0;
            current_beat <= 3'd0;
            current_cluster <= 3'd0;
            current_tag <= 6'd0;
            current_code <= 2'd0;
        end else if (!current_valid) begin
            if (job_waiting) begin
                current_valid <= 1'b1;
                current_write <= job_head[5];
                current_index <= job_head[4:0];
                current_beat <= 3'd0;
                current_cluster <= job_head[5] ? job_cluster : slot_cluster[job_head[3:0]];
                current_tag <= job_head[5] ? job_tag : slot_tag[job_head[3:0]];
                current_code <= job_code;
            end else if (start_direct && !(bypass_start && in_last)) begin
                current_valid <= 1'b1;
                current_write <= response_write;
                current_index <= job_entry[4:0];
                current_beat <= {2'd0, bypass_start};
                current_cluster <= response_cluster;
                current_tag <= response_tag;
                current_code <= in_code;
            end
        end else if (finish) begin
            current_valid <= 1'b0;
        end else if (issue || bypass_follow) begin
            current_beat <= current_beat + 3'd1;
        end
    end

    // BUFFER OUTPUT STAGE
    always @(posedge clk) begin
        if (!rst_n) begin
            memory_valid <= 1'b0;
            memory_cluster <= 3'd0;
            memory_tag <= 6'd0;
            memory_last <= 1'b0;
            memory_code <= 2'd0;
        end else if (issue) begin
            memory_valid <= 1'b1;
            memory_cluster <= current_cluster;
            memory_tag <= current_tag;
            memory_last <= issue_last;
            memory_code <= beat_code[drain_address];
        end else if (memory_move) begin
            memory_valid <= 1'b0;
        end
    end

    // RETURN STREAM REGISTER AND SKID
    always @(*) begin
        if (memory_move) begin
            enqueue_cluster = memory_cluster;
            enqueue_tag = memory_tag;
            enqueue_data = {high_read_data, low_read_data};
            enqueue_last = memory_last;
            enqueue_code = memory_code;
        end else if (bypass_follow) begin
            enqueue_cluster = current_cluster;
            enqueue_tag = current_tag;
            enqueue_data = in_data;
            enqueue_last = in_last;
            enqueue_code = in_code;
        end else if (bypass_start) begin
            enqueue_cluster = response_cluster;
            enqueue_tag = response_tag;
            enqueue_data = in_data;
            enqueue_last = in_last;
            enqueue_code = in_code;
        end else begin
            enqueue_cluster = current_cluster;
            enqueue_tag = current_tag;
            enqueue_data = 128'd0;
            enqueue_last = 1'b1;
            enqueue_code = current_code;
        end
    end

    wire output_fire = ret_valid & (ret_cluster[2] ? ret_ready[1] : ret_ready[0]);
    wire output_open = ~ret_valid | output_fire;
    wire load_from_skid = skid_valid & output_fire;
    wire load_from_enqueue = enqueue & output_open & ~skid_valid;
    wire fill_skid = enqueue & ~output_open;

    always @(posedge clk) begin
        if (!port_rst_n) begin
            ret_valid <= 1'b0;
        end else if (output_open) begin
            ret_valid <= skid_valid | enqueue;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ret_cluster <= 3'd0;
            ret_tag <= 6'd0;
            ret_data <= 128'd0;
            ret_last <= 1'b0;
            ret_resp <= 2'd0;
            skid_valid <= 1'b0;
            skid_cluster <= 3'd0;
            skid_tag <= 6'd0;
            skid_data <= 128'd0;
            skid_last <= 1'b0;
            skid_code <= 2'd0;
        end else begin
            if (load_from_skid) begin
                ret_cluster <= skid_cluster;
                ret_tag <= skid_tag;
                ret_data <= skid_data;
                ret_last <= skid_last;
                ret_resp <= skid_code;
            end else if (load_from_enqueue) begin
                ret_cluster <= enqueue_cluster;
                ret_tag <= enqueue_tag;
                ret_data <= enqueue_data;
                ret_last <= enqueue_last;
                ret_resp <= enqueue_code;
            end
            if (load_from_skid) begin
                skid_valid <= 1'b0;
            end else if (fill_skid) begin
                skid_valid <= 1'b1;
                skid_cluster <= enqueue_cluster;
                skid_tag <= enqueue_tag;
                skid_data <= enqueue_data;
                skid_last <= enqueue_last;
                skid_code <= enqueue_code;
            end
        end
    end

    assign holding = in_valid | (|slot_used) | job_waiting | current_valid | memory_valid | ret_valid | skid_valid | slot_released;

endmodule
