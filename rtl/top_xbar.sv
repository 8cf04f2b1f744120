// ============================================================================
// top_xbar.sv : scatter crossbar, fetch routing and lane port slices
// ============================================================================

module top_xbar (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_enable,

    // lane control
    output logic [3:0]            lane_rst_n,
    output logic [3:0]            ctrl_cmd_valid,
    output logic [3:0][2:0]       ctrl_cmd,
    output logic [3:0][1:0]       ctrl_pass,
    output logic [3:0][9:0]       ctrl_q,
    output logic [3:0][10:0]      ctrl_base,
    output logic [3:0][9:0]       ctrl_count,
    output logic [3:0]            ctrl_pair_credit,

    // lane sort ports
    output logic [3:0]            sort_in_wr0_valid,
    output logic [3:0][7:0]       sort_in_wr0_addr,
    output logic [3:0][22:0]      sort_in_wr0_entry,
    output logic [3:0]            sort_in_wr1_valid,
    output logic [3:0][7:0]       sort_in_wr1_addr,
    output logic [3:0][22:0]      sort_in_wr1_entry,
    output logic [3:0]            sort_in_offset_valid,
    output logic [3:0][10:0]      sort_in_offset,
    output logic [3:0]            sort_in_credit,
    output logic [3:0]            sort_in_read_valid,
    output logic [3:0][8:0]       sort_in_read_addr,
    input  logic [3:0]            sort_out_valid,
    input  logic [3:0][1:0]       sort_out_lane,
    input  logic [3:0][8:0]       sort_out_addr,
    input  logic [3:0][22:0]      sort_out_entry,
    input  logic [3:0]            sort_out_done,
    input  logic [3:0]            sort_out_count_valid,
    input  logic [3:0][9:0]       sort_out_count,
    input  logic [3:0]            sort_out_rdata_valid,
    input  logic [3:0][22:0]      sort_out_rdata,

    // lane box, fetch and lookup ports
    output logic [3:0]            box_in_valid,
    output logic [3:0]            box_in_write,
    output logic [3:0][8:0]       box_in_addr,
    output logic [3:0][3:0]       box_in_tag,
    output logic [3:0][127:0]     box_in_data,
    input  logic [3:0]            fetch_req_valid,
    input  logic [3:0][1:0]       fetch_req_lane,
    input  logic [3:0][8:0]       fetch_req_addr,
    input  logic [3:0][3:0]       fetch_req_tag,
    output logic [3:0]            serve_req_valid,
    output logic [3:0][8:0]       serve_req_addr,
    output logic [3:0][5:0]       serve_req_tag,
    input  logic [3:0]            serve_resp_valid,
    input  logic [3:0][5:0]       serve_resp_tag,
    input  logic [3:0][127:0]     serve_resp_data,
    input  logic [3:0]            lookup_req_valid,
    input  logic [3:0][9:0]       lookup_req_word,
    input  logic [3:0][2:0]       lookup_req_tag,
    output logic [3:0]            lookup_resp_valid,
    output logic [3:0][2:0]       lookup_resp_tag,
    output logic [3:0][127:0]     lookup_resp_data,

    // lane pair ports
    input  logic [3:0]            pair_valid,
    input  logic [3:0][53:0]      pair_data,
    input  logic [3:0]            pair_done,

    // commands
    input  logic                  cmd_valid,
    input  logic [2:0]            cmd,
    input  logic [1:0]            pass,
    input  logic [9:0]            q,
    input  logic [3:0][10:0]      base,
    input  logic [3:0][9:0]       count,
    input  logic [3:0]            pair_credit,
    input  logic                  offset_valid,
    input  logic [3:0][10:0]      offset,

    // ingest entries
    input  logic                  ingest_valid,
    input  logic [1:0]            ingest_lane,
    input  logic [8:0]            ingest_addr,
    input  logic [22:0]           ingest_entry,

    // gather reads and writes
    input  logic                  read_valid,
    input  logic [1:0]            read_lane,
    input  logic [8:0]            read_addr,
    input  logic                  gather_valid,
    input  logic [1:0]            gather_lane,
    input  logic [8:0]            gather_addr,
    input  logic [127:0]          gather_data,

    // cell-table lookups
    output logic [3:0][3:0]       lookup_request,
    output logic [3:0][7:0]       lookup_head_address,
    output logic [3:0][2:0]       lookup_head_tag,
    input  logic [3:0]            lookup_grant,
    input  logic [3:0]            table_valid,
    input  logic [3:0][1:0]       table_lane,
    input  logic [3:0][2:0]       table_tag,
    input  logic [3:0][127:0]     table_data,

    // registered lane outputs
    output logic [3:0]            count_valid,
    output logic [3:0][9:0]       count_value,
    output logic [3:0]            sort_done,
    output logic [3:0]            rdata_valid,
    output logic [3:0][22:0]      rdata,
    output logic [3:0]            lane_pair_valid,
    output logic [3:0][53:0]      lane_pair_data,
    output logic [3:0]            lane_pair_done,
    output logic                  scatter_idle
);

    logic [3:0]            slice_read_valid;
    logic [3:0]            write0_valid;
    logic [3:0][7:0]       write0_addr;
    logic [3:0][22:0]      write0_entry;
    logic [3:0]            write1_valid;
    logic [3:0][7:0]       write1_addr;
    logic [3:0][22:0]      write1_entry;
    logic [3:0]            box_valid;
    logic [3:0]            box_write;
    logic [3:0][8:0]       box_addr;
    logic [3:0][3:0]       box_tag;
    logic [3:0][127:0]     box_data;
    logic [3:0]            serve_valid;
    logic [3:0][8:0]       serve_addr;
    logic [3:0][5:0]       serve_tag;
    logic [3:0]            lookup_valid;
    logic [3:0][2:0]       lookup_tag;
    logic [3:0][127:0]     lookup_data;
    logic [3:0][7:0]       scatter_request;
    logic [3:0]            scatter_grant;
    logic [3:0]            scatter_granted_valid;
    // The one-hot granted lines are unpacked arrays, because Icarus takes no
    // variable bit of a variable element of a packed array.
    logic [7:0]            scatter_granted_sram [4];
    logic [3:0][7:0]       scatter_granted_word;
    logic [3:0][22:0]      scatter_granted_entry;
    logic [3:0]            scatter_busy;
    logic [3:0][3:0]       fetch_request;
    logic [3:0]            fetch_grant;
    logic [3:0]            fetch_granted_valid;
    logic [3:0]            fetch_granted_lane [4];
    logic [3:0][8:0]       fetch_granted_addr;
    logic [3:0][3:0]       fetch_granted_tag;
    logic [3:0]            response_valid;
    logic [3:0][5:0]       response_tag;
    logic [3:0][127:0]     response_data;
    logic [3:0][1:0]       response_owner;
    logic [3:0][3:0]       response_fetch_tag;
    logic [7:0][3:0]       scatter_sram_grant;
    logic [3:0][3:0]       fetch_target_grant;

    // ------------------------------------------------------------------------
    // Scatter arbitration, one grant per destination sort SRAM
    // ------------------------------------------------------------------------

    for (genvar sram = 0; sram < 8; sram++) begin : scatter_arbitration
        logic [3:0] request;

        for (genvar source = 0; source < 4; source++) begin : source_request
            assign request[source] = scatter_request[source][sram];
        end

        top_rr_arbiter u_arbiter (
            .clk     (clk),
            .rst_n   (rst_n),
            .request (request),
            .grant   (scatter_sram_grant[sram])
        );
    end

    always_comb begin
        scatter_grant = 4'b0000;
        for (int sram = 0; sram < 8; sram++) begin
            scatter_grant = scatter_grant | scatter_sram_grant[sram];
        end
    end

    // ------------------------------------------------------------------------
    // Sort SRAM writes, ingest entries and granted scatter writes
    // ------------------------------------------------------------------------

    // A granted write crosses the strip from its source slice to the
    // destination slice's port register in one cycle.
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            write0_valid[lane] = ingest_valid && (ingest_lane == 2'(lane)) && !ingest_addr[0];
            write0_addr[lane]  = write0_valid[lane] ? ingest_addr[8:1] : 8'd0;
            write0_entry[lane] = write0_valid[lane] ? ingest_entry : 23'd0;
            write1_valid[lane] = ingest_valid && (ingest_lane == 2'(lane)) && ingest_addr[0];
            write1_addr[lane]  = write1_valid[lane] ? ingest_addr[8:1] : 8'd0;
            write1_entry[lane] = write1_valid[lane] ? ingest_entry : 23'd0;
            for (int source = 0; source < 4; source++) begin
                if (scatter_granted_valid[source] && scatter_granted_sram[source][2*lane]) begin
                    write0_valid[lane] = 1'b1;
                    write0_addr[lane]  = write0_addr[lane] | scatter_granted_word[source];
                    write0_entry[lane] = write0_entry[lane] | scatter_granted_entry[source];
                end
                if (scatter_granted_valid[source] && scatter_granted_sram[source][2*lane+1]) begin
                    write1_valid[lane] = 1'b1;
                    write1_addr[lane]  = write1_addr[lane] | scatter_granted_word[source];
                    write1_entry[lane] = write1_entry[lane] | scatter_granted_entry[source];
                end
            end
        end
    end

    assign scatter_idle = (scatter_busy == 4'b0000);

    // ------------------------------------------------------------------------
    // Fetch arbitration, one served read per target lane
    // ------------------------------------------------------------------------

    // A fetch waits in its own slice until granted and each requester takes at
    // most one grant a cycle. Every stage after the grant is fixed, so two
    // responses to one lane never share a cycle.
    for (genvar target = 0; target < 4; target++) begin : fetch_arbitration
        logic [3:0] request;

        for (genvar requester = 0; requester < 4; requester++) begin : requester_request
            assign request[requester] = fetch_request[requester][target];
        end

        top_rr_arbiter u_arbiter (
            .clk     (clk),
            .rst_n   (rst_n),
            .request (request),
            .grant   (fetch_target_grant[target])
        );
    end

    always_comb begin
        fetch_grant = 4'b0000;
        for (int target = 0; target < 4; target++) begin
            fetch_grant = fetch_grant | fetch_target_grant[target];
        end
    end

    // ------------------------------------------------------------------------
    // Served reads to the target slices
    // ------------------------------------------------------------------------

    always_comb begin
        for (int target = 0; target < 4; target++) begin
            serve_valid[target] = 1'b0;
            serve_addr[target]  = 9'd0;
            serve_tag[target]   = 6'd0;
            for (int requester = 0; requester < 4; requester++) begin
                if (fetch_granted_valid[requester] && fetch_granted_lane[requester][target]) begin
                    serve_valid[target] = 1'b1;
                    serve_addr[target]  = serve_addr[target] | fetch_granted_addr[requester];
                    serve_tag[target]   = serve_tag[target] | {2'(requester), fetch_granted_tag[requester]};
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Box beats, gather writes and fetch responses
    // ------------------------------------------------------------------------

    for (genvar target = 0; target < 4; target++) begin : response_route
        assign response_owner[target]     = response_tag[target][5:4];
        assign response_fetch_tag[target] = response_tag[target][3:0];
    end

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            box_valid[lane] = gather_valid && (gather_lane == 2'(lane));
            box_write[lane] = box_valid[lane];
            box_addr[lane]  = gather_addr;
            box_tag[lane]   = 4'd0;
            box_data[lane]  = box_valid[lane] ? gather_data : 128'd0;
            for (int target = 0; target < 4; target++) begin
                if (response_valid[target] && (response_owner[target] == 2'(lane))) begin
                    box_valid[lane] = 1'b1;
                    box_tag[lane]   = box_tag[lane] | response_fetch_tag[target];
                    box_data[lane]  = box_data[lane] | response_data[target];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lookup responses from the cell-table banks
    // ------------------------------------------------------------------------

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            lookup_valid[lane] = 1'b0;
            lookup_tag[lane]   = 3'd0;
            lookup_data[lane]  = 128'd0;
            for (int bank = 0; bank < 4; bank++) begin
                if (table_valid[bank] && (table_lane[bank] == 2'(lane))) begin
                    lookup_valid[lane] = 1'b1;
                    lookup_tag[lane]   = lookup_tag[lane] | table_tag[bank];
                    lookup_data[lane]  = lookup_data[lane] | table_data[bank];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Gather reads
    // ------------------------------------------------------------------------

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            slice_read_valid[lane] = read_valid && (read_lane == 2'(lane));
        end
    end

    // ------------------------------------------------------------------------
    // Lane slices, west to east
    // ------------------------------------------------------------------------

    top_xbar_slice u_slice0 (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .test_enable           (test_enable),
        .lane_rst_n            (lane_rst_n[0]),
        .ctrl_cmd_valid        (ctrl_cmd_valid[0]),
        .ctrl_cmd              (ctrl_cmd[0]),
        .ctrl_pass             (ctrl_pass[0]),
        .ctrl_q                (ctrl_q[0]),
        .ctrl_base             (ctrl_base[0]),
        .ctrl_count            (ctrl_count[0]),
        .ctrl_pair_credit      (ctrl_pair_credit[0]),
        .sort_in_wr0_valid     (sort_in_wr0_valid[0]),
        .sort_in_wr0_addr      (sort_in_wr0_addr[0]),
        .sort_in_wr0_entry     (sort_in_wr0_entry[0]),
        .sort_in_wr1_valid     (sort_in_wr1_valid[0]),
        .sort_in_wr1_addr      (sort_in_wr1_addr[0]),
        .sort_in_wr1_entry     (sort_in_wr1_entry[0]),
        .sort_in_offset_valid  (sort_in_offset_valid[0]),
        .sort_in_offset        (sort_in_offset[0]),
        .sort_in_credit        (sort_in_credit[0]),
        .sort_in_read_valid    (sort_in_read_valid[0]),
        .sort_in_read_addr     (sort_in_read_addr[0]),
        .sort_out_valid        (sort_out_valid[0]),
        .sort_out_lane         (sort_out_lane[0]),
        .sort_out_addr         (sort_out_addr[0]),
        .sort_out_entry        (sort_out_entry[0]),
        .sort_out_done         (sort_out_done[0]),
        .sort_out_count_valid  (sort_out_count_valid[0]),
        .sort_out_count        (sort_out_count[0]),
        .sort_out_rdata_valid  (sort_out_rdata_valid[0]),
        .sort_out_rdata        (sort_out_rdata[0]),
        .box_in_valid          (box_in_valid[0]),
        .box_in_write          (box_in_write[0]),
        .box_in_addr           (box_in_addr[0]),
        .box_in_tag            (box_in_tag[0]),
        .box_in_data           (box_in_data[0]),
        .fetch_req_valid       (fetch_req_valid[0]),
        .fetch_req_lane        (fetch_req_lane[0]),
        .fetch_req_addr        (fetch_req_addr[0]),
        .fetch_req_tag         (fetch_req_tag[0]),
        .serve_req_valid       (serve_req_valid[0]),
        .serve_req_addr        (serve_req_addr[0]),
        .serve_req_tag         (serve_req_tag[0]),
        .serve_resp_valid      (serve_resp_valid[0]),
        .serve_resp_tag        (serve_resp_tag[0]),
        .serve_resp_data       (serve_resp_data[0]),
        .lookup_req_valid      (lookup_req_valid[0]),
        .lookup_req_word       (lookup_req_word[0]),
        .lookup_req_tag        (lookup_req_tag[0]),
        .lookup_resp_valid     (lookup_resp_valid[0]),
        .lookup_resp_tag       (lookup_resp_tag[0]),
        .lookup_resp_data      (lookup_resp_data[0]),
        .pair_valid            (pair_valid[0]),
        .pair_data             (pair_data[0]),
        .pair_done             (pair_done[0]),
        .cmd_valid             (cmd_valid),
        .cmd                   (cmd),
        .pass                  (pass),
        .q                     (q),
        .base                  (base[0]),
        .count                 (count[0]),
        .pair_credit           (pair_credit[0]),
        .offset_valid          (offset_valid),
        .offset                (offset[0]),
        .read_valid            (slice_read_valid[0]),
        .read_addr             (read_addr),
        .write0_valid          (write0_valid[0]),
        .write0_addr           (write0_addr[0]),
        .write0_entry          (write0_entry[0]),
        .write1_valid          (write1_valid[0]),
        .write1_addr           (write1_addr[0]),
        .write1_entry          (write1_entry[0]),
        .box_valid             (box_valid[0]),
        .box_write             (box_write[0]),
        .box_addr              (box_addr[0]),
        .box_tag               (box_tag[0]),
        .box_data              (box_data[0]),
        .serve_valid           (serve_valid[0]),
        .serve_addr            (serve_addr[0]),
        .serve_tag             (serve_tag[0]),
        .lookup_valid          (lookup_valid[0]),
        .lookup_tag            (lookup_tag[0]),
        .lookup_data           (lookup_data[0]),
        .scatter_request       (scatter_request[0]),
        .scatter_grant         (scatter_grant[0]),
        .scatter_granted_valid (scatter_granted_valid[0]),
        .scatter_granted_sram  (scatter_granted_sram[0]),
        .scatter_granted_word  (scatter_granted_word[0]),
        .scatter_granted_entry (scatter_granted_entry[0]),
        .scatter_busy          (scatter_busy[0]),
        .fetch_request         (fetch_request[0]),
        .fetch_grant           (fetch_grant[0]),
        .fetch_granted_valid   (fetch_granted_valid[0]),
        .fetch_granted_lane    (fetch_granted_lane[0]),
        .fetch_granted_addr    (fetch_granted_addr[0]),
        .fetch_granted_tag     (fetch_granted_tag[0]),
        .lookup_request        (lookup_request[0]),
        .lookup_head_address   (lookup_head_address[0]),
        .lookup_head_tag       (lookup_head_tag[0]),
        .lookup_grant          (lookup_grant[0]),
        .count_valid           (count_valid[0]),
        .count_value           (count_value[0]),
        .sort_done             (sort_done[0]),
        .rdata_valid           (rdata_valid[0]),
        .rdata                 (rdata[0]),
        .response_valid        (response_valid[0]),
        .response_tag          (response_tag[0]),
        .response_data         (response_data[0]),
        .lane_pair_valid       (lane_pair_valid[0]),
        .lane_pair_data        (lane_pair_data[0]),
        .lane_pair_done        (lane_pair_done[0])
    );

    top_xbar_slice u_slice1 (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .test_enable           (test_enable),
        .lane_rst_n            (lane_rst_n[1]),
        .ctrl_cmd_valid        (ctrl_cmd_valid[1]),
        .ctrl_cmd              (ctrl_cmd[1]),
        .ctrl_pass             (ctrl_pass[1]),
        .ctrl_q                (ctrl_q[1]),
        .ctrl_base             (ctrl_base[1]),
        .ctrl_count            (ctrl_count[1]),
        .ctrl_pair_credit      (ctrl_pair_credit[1]),
        .sort_in_wr0_valid     (sort_in_wr0_valid[1]),
        .sort_in_wr0_addr      (sort_in_wr0_addr[1]),
        .sort_in_wr0_entry     (sort_in_wr0_entry[1]),
        .sort_in_wr1_valid     (sort_in_wr1_valid[1]),
        .sort_in_wr1_addr      (sort_in_wr1_addr[1]),
        .sort_in_wr1_entry     (sort_in_wr1_entry[1]),
        .sort_in_offset_valid  (sort_in_offset_valid[1]),
        .sort_in_offset        (sort_in_offset[1]),
        .sort_in_credit        (sort_in_credit[1]),
        .sort_in_read_valid    (sort_in_read_valid[1]),
        .sort_in_read_addr     (sort_in_read_addr[1]),
        .sort_out_valid        (sort_out_valid[1]),
        .sort_out_lane         (sort_out_lane[1]),
        .sort_out_addr         (sort_out_addr[1]),
        .sort_out_entry        (sort_out_entry[1]),
        .sort_out_done         (sort_out_done[1]),
        .sort_out_count_valid  (sort_out_count_valid[1]),
        .sort_out_count        (sort_out_count[1]),
        .sort_out_rdata_valid  (sort_out_rdata_valid[1]),
        .sort_out_rdata        (sort_out_rdata[1]),
        .box_in_valid          (box_in_valid[1]),
        .box_in_write          (box_in_write[1]),
        .box_in_addr           (box_in_addr[1]),
        .box_in_tag            (box_in_tag[1]),
        .box_in_data           (box_in_data[1]),
        .fetch_req_valid       (fetch_req_valid[1]),
        .fetch_req_lane        (fetch_req_lane[1]),
        .fetch_req_addr        (fetch_req_addr[1]),
        .fetch_req_tag         (fetch_req_tag[1]),
        .serve_req_valid       (serve_req_valid[1]),
        .serve_req_addr        (serve_req_addr[1]),
        .serve_req_tag         (serve_req_tag[1]),
        .serve_resp_valid      (serve_resp_valid[1]),
        .serve_resp_tag        (serve_resp_tag[1]),
        .serve_resp_data       (serve_resp_data[1]),
        .lookup_req_valid      (lookup_req_valid[1]),
        .lookup_req_word       (lookup_req_word[1]),
        .lookup_req_tag        (lookup_req_tag[1]),
        .lookup_resp_valid     (lookup_resp_valid[1]),
        .lookup_resp_tag       (lookup_resp_tag[1]),
        .lookup_resp_data      (lookup_resp_data[1]),
        .pair_valid            (pair_valid[1]),
        .pair_data             (pair_data[1]),
        .pair_done             (pair_done[1]),
        .cmd_valid             (cmd_valid),
        .cmd                   (cmd),
        .pass                  (pass),
        .q                     (q),
        .base                  (base[1]),
        .count                 (count[1]),
        .pair_credit           (pair_credit[1]),
        .offset_valid          (offset_valid),
        .offset                (offset[1]),
        .read_valid            (slice_read_valid[1]),
        .read_addr             (read_addr),
        .write0_valid          (write0_valid[1]),
        .write0_addr           (write0_addr[1]),
        .write0_entry          (write0_entry[1]),
        .write1_valid          (write1_valid[1]),
        .write1_addr           (write1_addr[1]),
        .write1_entry          (write1_entry[1]),
        .box_valid             (box_valid[1]),
        .box_write             (box_write[1]),
        .box_addr              (box_addr[1]),
        .box_tag               (box_tag[1]),
        .box_data              (box_data[1]),
        .serve_valid           (serve_valid[1]),
        .serve_addr            (serve_addr[1]),
        .serve_tag             (serve_tag[1]),
        .lookup_valid          (lookup_valid[1]),
        .lookup_tag            (lookup_tag[1]),
        .lookup_data           (lookup_data[1]),
        .scatter_request       (scatter_request[1]),
        .scatter_grant         (scatter_grant[1]),
        .scatter_granted_valid (scatter_granted_valid[1]),
        .scatter_granted_sram  (scatter_granted_sram[1]),
        .scatter_granted_word  (scatter_granted_word[1]),
        .scatter_granted_entry (scatter_granted_entry[1]),
        .scatter_busy          (scatter_busy[1]),
        .fetch_request         (fetch_request[1]),
        .fetch_grant           (fetch_grant[1]),
        .fetch_granted_valid   (fetch_granted_valid[1]),
        .fetch_granted_lane    (fetch_granted_lane[1]),
        .fetch_granted_addr    (fetch_granted_addr[1]),
        .fetch_granted_tag     (fetch_granted_tag[1]),
        .lookup_request        (lookup_request[1]),
        .lookup_head_address   (lookup_head_address[1]),
        .lookup_head_tag       (lookup_head_tag[1]),
        .lookup_grant          (lookup_grant[1]),
        .count_valid           (count_valid[1]),
        .count_value           (count_value[1]),
        .sort_done             (sort_done[1]),
        .rdata_valid           (rdata_valid[1]),
        .rdata                 (rdata[1]),
        .response_valid        (response_valid[1]),
        .response_tag          (response_tag[1]),
        .response_data         (response_data[1]),
        .lane_pair_valid       (lane_pair_valid[1]),
        .lane_pair_data        (lane_pair_data[1]),
        .lane_pair_done        (lane_pair_done[1])
    );

    top_xbar_slice u_slice2 (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .test_enable           (test_enable),
        .lane_rst_n            (lane_rst_n[2]),
        .ctrl_cmd_valid        (ctrl_cmd_valid[2]),
        .ctrl_cmd              (ctrl_cmd[2]),
        .ctrl_pass             (ctrl_pass[2]),
        .ctrl_q                (ctrl_q[2]),
        .ctrl_base             (ctrl_base[2]),
        .ctrl_count            (ctrl_count[2]),
        .ctrl_pair_credit      (ctrl_pair_credit[2]),
        .sort_in_wr0_valid     (sort_in_wr0_valid[2]),
        .sort_in_wr0_addr      (sort_in_wr0_addr[2]),
        .sort_in_wr0_entry     (sort_in_wr0_entry[2]),
        .sort_in_wr1_valid     (sort_in_wr1_valid[2]),
        .sort_in_wr1_addr      (sort_in_wr1_addr[2]),
        .sort_in_wr1_entry     (sort_in_wr1_entry[2]),
        .sort_in_offset_valid  (sort_in_offset_valid[2]),
        .sort_in_offset        (sort_in_offset[2]),
        .sort_in_credit        (sort_in_credit[2]),
        .sort_in_read_valid    (sort_in_read_valid[2]),
        .sort_in_read_addr     (sort_in_read_addr[2]),
        .sort_out_valid        (sort_out_valid[2]),
        .sort_out_lane         (sort_out_lane[2]),
        .sort_out_addr         (sort_out_addr[2]),
        .sort_out_entry        (sort_out_entry[2]),
        .sort_out_done         (sort_out_done[2]),
        .sort_out_count_valid  (sort_out_count_valid[2]),
        .sort_out_count        (sort_out_count[2]),
        .sort_out_rdata_valid  (sort_out_rdata_valid[2]),
        .sort_out_rdata        (sort_out_rdata[2]),
        .box_in_valid          (box_in_valid[2]),
        .box_in_write          (box_in_write[2]),
        .box_in_addr           (box_in_addr[2]),
        .box_in_tag            (box_in_tag[2]),
        .box_in_data           (box_in_data[2]),
        .fetch_req_valid       (fetch_req_valid[2]),
        .fetch_req_lane        (fetch_req_lane[2]),
        .fetch_req_addr        (fetch_req_addr[2]),
        .fetch_req_tag         (fetch_req_tag[2]),
        .serve_req_valid       (serve_req_valid[2]),
        .serve_req_addr        (serve_req_addr[2]),
        .serve_req_tag         (serve_req_tag[2]),
        .serve_resp_valid      (serve_resp_valid[2]),
        .serve_resp_tag        (serve_resp_tag[2]),
        .serve_resp_data       (serve_resp_data[2]),
        .lookup_req_valid      (lookup_req_valid[2]),
        .lookup_req_word       (lookup_req_word[2]),
        .lookup_req_tag        (lookup_req_tag[2]),
        .lookup_resp_valid     (lookup_resp_valid[2]),
        .lookup_resp_tag       (lookup_resp_tag[2]),
        .lookup_resp_data      (lookup_resp_data[2]),
        .pair_valid            (pair_valid[2]),
        .pair_data             (pair_data[2]),
        .pair_done             (pair_done[2]),
        .cmd_valid             (cmd_valid),
        .cmd                   (cmd),
        .pass                  (pass),
        .q                     (q),
        .base                  (base[2]),
        .count                 (count[2]),
        .pair_credit           (pair_credit[2]),
        .offset_valid          (offset_valid),
        .offset                (offset[2]),
        .read_valid            (slice_read_valid[2]),
        .read_addr             (read_addr),
        .write0_valid          (write0_valid[2]),
        .write0_addr           (write0_addr[2]),
        .write0_entry          (write0_entry[2]),
        .write1_valid          (write1_valid[2]),
        .write1_addr           (write1_addr[2]),
        .write1_entry          (write1_entry[2]),
        .box_valid             (box_valid[2]),
        .box_write             (box_write[2]),
        .box_addr              (box_addr[2]),
        .box_tag               (box_tag[2]),
        .box_data              (box_data[2]),
        .serve_valid           (serve_valid[2]),
        .serve_addr            (serve_addr[2]),
        .serve_tag             (serve_tag[2]),
        .lookup_valid          (lookup_valid[2]),
        .lookup_tag            (lookup_tag[2]),
        .lookup_data           (lookup_data[2]),
        .scatter_request       (scatter_request[2]),
        .scatter_grant         (scatter_grant[2]),
        .scatter_granted_valid (scatter_granted_valid[2]),
        .scatter_granted_sram  (scatter_granted_sram[2]),
        .scatter_granted_word  (scatter_granted_word[2]),
        .scatter_granted_entry (scatter_granted_entry[2]),
        .scatter_busy          (scatter_busy[2]),
        .fetch_request         (fetch_request[2]),
        .fetch_grant           (fetch_grant[2]),
        .fetch_granted_valid   (fetch_granted_valid[2]),
        .fetch_granted_lane    (fetch_granted_lane[2]),
        .fetch_granted_addr    (fetch_granted_addr[2]),
        .fetch_granted_tag     (fetch_granted_tag[2]),
        .lookup_request        (lookup_request[2]),
        .lookup_head_address   (lookup_head_address[2]),
        .lookup_head_tag       (lookup_head_tag[2]),
        .lookup_grant          (lookup_grant[2]),
        .count_valid           (count_valid[2]),
        .count_value           (count_value[2]),
        .sort_done             (sort_done[2]),
        .rdata_valid           (rdata_valid[2]),
        .rdata                 (rdata[2]),
        .response_valid        (response_valid[2]),
        .response_tag          (response_tag[2]),
        .response_data         (response_data[2]),
        .lane_pair_valid       (lane_pair_valid[2]),
        .lane_pair_data        (lane_pair_data[2]),
        .lane_pair_done        (lane_pair_done[2])
    );

    top_xbar_slice u_slice3 (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .test_enable           (test_enable),
        .lane_rst_n            (lane_rst_n[3]),
        .ctrl_cmd_valid        (ctrl_cmd_valid[3]),
        .ctrl_cmd              (ctrl_cmd[3]),
        .ctrl_pass             (ctrl_pass[3]),
        .ctrl_q                (ctrl_q[3]),
        .ctrl_base             (ctrl_base[3]),
        .ctrl_count            (ctrl_count[3]),
        .ctrl_pair_credit      (ctrl_pair_credit[3]),
        .sort_in_wr0_valid     (sort_in_wr0_valid[3]),
        .sort_in_wr0_addr      (sort_in_wr0_addr[3]),
        .sort_in_wr0_entry     (sort_in_wr0_entry[3]),
        .sort_in_wr1_valid     (sort_in_wr1_valid[3]),
        .sort_in_wr1_addr      (sort_in_wr1_addr[3]),
        .sort_in_wr1_entry     (sort_in_wr1_entry[3]),
        .sort_in_offset_valid  (sort_in_offset_valid[3]),
        .sort_in_offset        (sort_in_offset[3]),
        .sort_in_credit        (sort_in_credit[3]),
        .sort_in_read_valid    (sort_in_read_valid[3]),
        .sort_in_read_addr     (sort_in_read_addr[3]),
        .sort_out_valid        (sort_out_valid[3]),
        .sort_out_lane         (sort_out_lane[3]),
        .sort_out_addr         (sort_out_addr[3]),
        .sort_out_entry        (sort_out_entry[3]),
        .sort_out_done         (sort_out_done[3]),
        .sort_out_count_valid  (sort_out_count_valid[3]),
        .sort_out_count        (sort_out_count[3]),
        .sort_out_rdata_valid  (sort_out_rdata_valid[3]),
        .sort_out_rdata        (sort_out_rdata[3]),
        .box_in_valid          (box_in_valid[3]),
        .box_in_write          (box_in_write[3]),
        .box_in_addr           (box_in_addr[3]),
        .box_in_tag            (box_in_tag[3]),
        .box_in_data           (box_in_data[3]),
        .fetch_req_valid       (fetch_req_valid[3]),
        .fetch_req_lane        (fetch_req_lane[3]),
        .fetch_req_addr        (fetch_req_addr[3]),
        .fetch_req_tag         (fetch_req_tag[3]),
        .serve_req_valid       (serve_req_valid[3]),
        .serve_req_addr        (serve_req_addr[3]),
        .serve_req_tag         (serve_req_tag[3]),
        .serve_resp_valid      (serve_resp_valid[3]),
        .serve_resp_tag        (serve_resp_tag[3]),
        .serve_resp_data       (serve_resp_data[3]),
        .lookup_req_valid      (lookup_req_valid[3]),
        .lookup_req_word       (lookup_req_word[3]),
        .lookup_req_tag        (lookup_req_tag[3]),
        .lookup_resp_valid     (lookup_resp_valid[3]),
        .lookup_resp_tag       (lookup_resp_tag[3]),
        .lookup_resp_data      (lookup_resp_data[3]),
        .pair_valid            (pair_valid[3]),
        .pair_data             (pair_data[3]),
        .pair_done             (pair_done[3]),
        .cmd_valid             (cmd_valid),
        .cmd                   (cmd),
        .pass                  (pass),
        .q                     (q),
        .base                  (base[3]),
        .count                 (count[3]),
        .pair_credit           (pair_credit[3]),
        .offset_valid          (offset_valid),
        .offset                (offset[3]),
        .read_valid            (slice_read_valid[3]),
        .read_addr             (read_addr),
        .write0_valid          (write0_valid[3]),
        .write0_addr           (write0_addr[3]),
        .write0_entry          (write0_entry[3]),
        .write1_valid          (write1_valid[3]),
        .write1_addr           (write1_addr[3]),
        .write1_entry          (write1_entry[3]),
        .box_valid             (box_valid[3]),
        .box_write             (box_write[3]),
        .box_addr              (box_addr[3]),
        .box_tag               (box_tag[3]),
        .box_data              (box_data[3]),
        .serve_valid           (serve_valid[3]),
        .serve_addr            (serve_addr[3]),
        .serve_tag             (serve_tag[3]),
        .lookup_valid          (lookup_valid[3]),
        .lookup_tag            (lookup_tag[3]),
        .lookup_data           (lookup_data[3]),
        .scatter_request       (scatter_request[3]),
        .scatter_grant         (scatter_grant[3]),
        .scatter_granted_valid (scatter_granted_valid[3]),
        .scatter_granted_sram  (scatter_granted_sram[3]),
        .scatter_granted_word  (scatter_granted_word[3]),
        .scatter_granted_entry (scatter_granted_entry[3]),
        .scatter_busy          (scatter_busy[3]),
        .fetch_request         (fetch_request[3]),
        .fetch_grant           (fetch_grant[3]),
        .fetch_granted_valid   (fetch_granted_valid[3]),
        .fetch_granted_lane    (fetch_granted_lane[3]),
        .fetch_granted_addr    (fetch_granted_addr[3]),
        .fetch_granted_tag     (fetch_granted_tag[3]),
        .lookup_request        (lookup_request[3]),
        .lookup_head_address   (lookup_head_address[3]),
        .lookup_head_tag       (lookup_head_tag[3]),
        .lookup_grant          (lookup_grant[3]),
        .count_valid           (count_valid[3]),
        .count_value           (count_value[3]),
        .sort_done             (sort_done[3]),
        .rdata_valid           (rdata_valid[3]),
        .rdata                 (rdata[3]),
        .response_valid        (response_valid[3]),
        .response_tag          (response_tag[3]),
        .response_data         (response_data[3]),
        .lane_pair_valid       (lane_pair_valid[3]),
        .lane_pair_data        (lane_pair_data[3]),
        .lane_pair_done        (lane_pair_done[3])
    );

endmodule
