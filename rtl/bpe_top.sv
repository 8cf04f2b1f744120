// ============================================================================
// bpe_top.sv : Orthoclase-BPE top level, four lanes and the shared strip
// ============================================================================

module bpe_top (
    input  logic          clk_core,
    input  logic          clk_reg,
    input  logic          rst_core_n,
    input  logic          rst_reg_n,

    // body stream
    input  logic          body_valid,
    output logic          body_ready,
    input  logic [127:0]  body_data,
    input  logic          body_last,

    // pair stream
    output logic          pair_valid,
    input  logic          pair_ready,
    output logic [63:0]   pair_data,

    // register port
    input  logic          reg_req,
    output logic          reg_ack,
    input  logic          reg_write,
    input  logic [11:0]   reg_addr,
    input  logic [31:0]   reg_wdata,
    output logic [31:0]   reg_rdata,

    // test
    input  logic          scan_en,
    input  logic          test_mode,
    input  logic [108:0]  scan_in,
    output logic [108:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Lane port signals
    // ------------------------------------------------------------------------

    logic [3:0]            lane_rst_n;
    logic [3:0]            ctrl_cmd_valid;
    logic [3:0][2:0]       ctrl_cmd;
    logic [3:0][1:0]       ctrl_pass;
    logic [3:0][9:0]       ctrl_q;
    logic [3:0][10:0]      ctrl_base;
    logic [3:0][9:0]       ctrl_count;
    logic [3:0]            ctrl_pair_credit;
    logic [3:0]            sort_in_wr0_valid;
    logic [3:0][7:0]       sort_in_wr0_addr;
    logic [3:0][22:0]      sort_in_wr0_entry;
    logic [3:0]            sort_in_wr1_valid;
    logic [3:0][7:0]       sort_in_wr1_addr;
    logic [3:0][22:0]      sort_in_wr1_entry;
    logic [3:0]            sort_in_offset_valid;
    logic [3:0][10:0]      sort_in_offset;
    logic [3:0]            sort_in_credit;
    logic [3:0]            sort_in_read_valid;
    logic [3:0][8:0]       sort_in_read_addr;
    logic [3:0]            sort_out_valid;
    logic [3:0][1:0]       sort_out_lane;
    logic [3:0][8:0]       sort_out_addr;
    logic [3:0][22:0]      sort_out_entry;
    logic [3:0]            sort_out_done;
    logic [3:0]            sort_out_count_valid;
    logic [3:0][9:0]       sort_out_count;
    logic [3:0]            sort_out_rdata_valid;
    logic [3:0][22:0]      sort_out_rdata;
    logic [3:0]            box_in_valid;
    logic [3:0]            box_in_write;
    logic [3:0][8:0]       box_in_addr;
    logic [3:0][3:0]       box_in_tag;
    logic [3:0][127:0]     box_in_data;
    logic [3:0]            fetch_req_valid;
    logic [3:0][1:0]       fetch_req_lane;
    logic [3:0][8:0]       fetch_req_addr;
    logic [3:0][3:0]       fetch_req_tag;
    logic [3:0]            serve_req_valid;
    logic [3:0][8:0]       serve_req_addr;
    logic [3:0][5:0]       serve_req_tag;
    logic [3:0]            serve_resp_valid;
    logic [3:0][5:0]       serve_resp_tag;
    logic [3:0][127:0]     serve_resp_data;
    logic [3:0]            lookup_req_valid;
    logic [3:0][9:0]       lookup_req_word;
    logic [3:0][2:0]       lookup_req_tag;
    logic [3:0]            lookup_resp_valid;
    logic [3:0][2:0]       lookup_resp_tag;
    logic [3:0][127:0]     lookup_resp_data;
    logic [3:0]            lane_pair_out_valid;
    logic [3:0][53:0]      lane_pair_out_data;
    logic [3:0]            lane_pair_out_done;

    // ------------------------------------------------------------------------
    // Unit signals
    // ------------------------------------------------------------------------

    logic                  core_rst_n;
    logic                  sort_clk;
    logic                  gather_clk;
    logic                  sort_clock_enable;
    logic                  gather_clock_enable;

    logic [3:0]            cell_shift;
    logic                  frame_opening;
    logic                  frame_start;
    logic                  ingest_done;
    logic [11:0]           body_count;
    logic                  frame_dropped;
    logic                  frame_oversize;
    logic                  dropped_body;
    logic                  oversize_body;
    logic                  ingest_store_valid;
    logic [10:0]           ingest_store_address;
    logic [116:0]          ingest_store_data;
    logic                  ingest_valid;
    logic [1:0]            ingest_lane;
    logic [8:0]            ingest_addr;
    logic [22:0]           ingest_entry;

    logic [2:0]            phase;
    logic                  in_flight;
    logic                  sort_start;
    logic                  gather_start;
    logic                  drain;
    logic [31:0]           frame_cycles;
    logic                  cmd_valid;
    logic [2:0]            cmd;
    logic [1:0]            pass;
    logic [3:0][9:0]       lane_count;
    logic [9:0]            q;
    logic [3:0][10:0]      base;

    logic                  counts_command;
    logic                  scatter_command;
    logic [1:0]            sort_pass;
    logic                  offset_valid;
    logic [3:0][10:0]      offset;
    logic                  sort_done;
    logic                  scatter_idle;
    logic [3:0]            count_valid;
    logic [3:0][9:0]       count_value;
    logic [3:0]            lane_sort_done;

    logic                  read_valid;
    logic [1:0]            read_lane;
    logic [8:0]            read_addr;
    logic [3:0]            rdata_valid;
    logic [3:0][22:0]      rdata;
    logic                  gather_store_valid;
    logic [10:0]           gather_store_address;
    logic [116:0]          store_read_data;
    logic                  gather_valid;
    logic [1:0]            gather_lane;
    logic [8:0]            gather_addr;
    logic [127:0]          gather_data;
    logic                  table_write_valid;
    logic [9:0]            table_write_word;
    logic [127:0]          table_write_data;
    logic                  gather_done;

    logic                  clear_done;
    logic [3:0][3:0]       lookup_request;
    logic [3:0][7:0]       lookup_head_address;
    logic [3:0][2:0]       lookup_head_tag;
    logic [3:0]            lookup_grant;
    logic [3:0]            table_valid;
    logic [3:0][1:0]       table_lane;
    logic [3:0][2:0]       table_tag;
    logic [3:0][127:0]     table_data;

    logic [3:0]            slice_pair_valid;
    logic [3:0][53:0]      slice_pair_data;
    logic [3:0]            slice_pair_done;
    logic [3:0]            pair_credit;
    logic [23:0]           pair_count;
    logic                  summary_sent;

    logic                  access_valid;
    logic                  access_write;
    logic [9:0]            access_word;
    logic [31:0]           access_wdata;
    logic [31:0]           access_rdata;

    // ------------------------------------------------------------------------
    // Core reset and clock gates
    // ------------------------------------------------------------------------

    bpe_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_core_reset_sync (
        .clk      (clk_core),
        .reset_n  (1'b1),
        .data_in  (rst_core_n),
        .data_out (core_rst_n)
    );

    bpe_clock_gate u_sort_gate (
        .clk         (clk_core),
        .enable      (sort_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (sort_clk)
    );

    bpe_clock_gate u_gather_gate (
        .clk         (clk_core),
        .enable      (gather_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gather_clk)
    );

    // top chains are stitched at scan insertion
    assign scan_out[108:80] = 29'd0;

    // ------------------------------------------------------------------------
    // Ingest and box store
    // ------------------------------------------------------------------------

    top_ingest u_ingest (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .test_enable    (scan_en),
        .body_valid     (body_valid),
        .body_ready     (body_ready),
        .body_data      (body_data),
        .body_last      (body_last),
        .cell_shift     (cell_shift),
        .summary_sent   (summary_sent),
        .frame_opening  (frame_opening),
        .frame_start    (frame_start),
        .ingest_done    (ingest_done),
        .body_count     (body_count),
        .frame_dropped  (frame_dropped),
        .frame_oversize (frame_oversize),
        .dropped_body   (dropped_body),
        .oversize_body  (oversize_body),
        .store_valid    (ingest_store_valid),
        .store_address  (ingest_store_address),
        .store_data     (ingest_store_data),
        .entry_valid    (ingest_valid),
        .entry_lane     (ingest_lane),
        .entry_addr     (ingest_addr),
        .entry          (ingest_entry)
    );

    top_box_store u_box_store (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .test_enable   (scan_en),
        .write_valid   (ingest_store_valid),
        .write_address (ingest_store_address),
        .write_data    (ingest_store_data),
        .read_valid    (gather_store_valid),
        .read_address  (gather_store_address),
        .read_data     (store_read_data)
    );

    // ------------------------------------------------------------------------
    // Frame control
    // ------------------------------------------------------------------------

    top_frame u_frame (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .frame_opening       (frame_opening),
        .frame_start         (frame_start),
        .ingest_done         (ingest_done),
        .body_count          (body_count),
        .clear_done          (clear_done),
        .counts_command      (counts_command),
        .scatter_command     (scatter_command),
        .sort_pass           (sort_pass),
        .sort_done           (sort_done),
        .gather_done         (gather_done),
        .lane_pair_done      (slice_pair_done),
        .summary_sent        (summary_sent),
        .phase               (phase),
        .in_flight           (in_flight),
        .sort_start          (sort_start),
        .gather_start        (gather_start),
        .drain               (drain),
        .sort_clock_enable   (sort_clock_enable),
        .gather_clock_enable (gather_clock_enable),
        .frame_cycles        (frame_cycles),
        .cmd_valid           (cmd_valid),
        .cmd                 (cmd),
        .pass                (pass),
        .lane_count          (lane_count),
        .q                   (q),
        .base                (base)
    );

    // ------------------------------------------------------------------------
    // Sort control and gather, gated outside their phases
    // ------------------------------------------------------------------------

    top_sort_ctrl u_sort_ctrl (
        .clk             (sort_clk),
        .rst_n           (core_rst_n),
        .test_enable     (scan_en),
        .start           (sort_start),
        .count_valid     (count_valid),
        .count_value     (count_value),
        .lane_done       (lane_sort_done),
        .scatter_idle    (scatter_idle),
        .counts_command  (counts_command),
        .scatter_command (scatter_command),
        .pass            (sort_pass),
        .offset_valid    (offset_valid),
        .offset          (offset),
        .done            (sort_done)
    );

    top_gather u_gather (
        .clk           (gather_clk),
        .rst_n         (core_rst_n),
        .test_enable   (scan_en),
        .start         (gather_start),
        .body_count    (body_count),
        .q             (q),
        .read_valid    (read_valid),
        .read_lane     (read_lane),
        .read_addr     (read_addr),
        .rdata_valid   (rdata_valid),
        .rdata         (rdata),
        .store_valid   (gather_store_valid),
        .store_address (gather_store_address),
        .store_data    (store_read_data),
        .write_valid   (gather_valid),
        .write_lane    (gather_lane),
        .write_addr    (gather_addr),
        .write_data    (gather_data),
        .table_valid   (table_write_valid),
        .table_word    (table_write_word),
        .table_data    (table_write_data),
        .done          (gather_done)
    );

    // ------------------------------------------------------------------------
    // Cell table
    // ------------------------------------------------------------------------

    top_cell_table u_cell_table (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .test_enable    (scan_en),
        .clear_start    (frame_start),
        .clear_done     (clear_done),
        .write_valid    (table_write_valid),
        .write_word     (table_write_word),
        .write_data     (table_write_data),
        .lookup_request (lookup_request),
        .lookup_address (lookup_head_address),
        .lookup_tag     (lookup_head_tag),
        .lookup_grant   (lookup_grant),
        .response_valid (table_valid),
        .response_lane  (table_lane),
        .response_tag   (table_tag),
        .response_data  (table_data)
    );

    // ------------------------------------------------------------------------
    // Crossbar and lane port slices
    // ------------------------------------------------------------------------

    top_xbar u_xbar (
        .clk                  (clk_core),
        .rst_n                (core_rst_n),
        .test_enable          (scan_en),
        .lane_rst_n           (lane_rst_n),
        .ctrl_cmd_valid       (ctrl_cmd_valid),
        .ctrl_cmd             (ctrl_cmd),
        .ctrl_pass            (ctrl_pass),
        .ctrl_q               (ctrl_q),
        .ctrl_base            (ctrl_base),
        .ctrl_count           (ctrl_count),
        .ctrl_pair_credit     (ctrl_pair_credit),
        .sort_in_wr0_valid    (sort_in_wr0_valid),
        .sort_in_wr0_addr     (sort_in_wr0_addr),
        .sort_in_wr0_entry    (sort_in_wr0_entry),
        .sort_in_wr1_valid    (sort_in_wr1_valid),
        .sort_in_wr1_addr     (sort_in_wr1_addr),
        .sort_in_wr1_entry    (sort_in_wr1_entry),
        .sort_in_offset_valid (sort_in_offset_valid),
        .sort_in_offset       (sort_in_offset),
        .sort_in_credit       (sort_in_credit),
        .sort_in_read_valid   (sort_in_read_valid),
        .sort_in_read_addr    (sort_in_read_addr),
        .sort_out_valid       (sort_out_valid),
        .sort_out_lane        (sort_out_lane),
        .sort_out_addr        (sort_out_addr),
        .sort_out_entry       (sort_out_entry),
        .sort_out_done        (sort_out_done),
        .sort_out_count_valid (sort_out_count_valid),
        .sort_out_count       (sort_out_count),
        .sort_out_rdata_valid (sort_out_rdata_valid),
        .sort_out_rdata       (sort_out_rdata),
        .box_in_valid         (box_in_valid),
        .box_in_write         (box_in_write),
        .box_in_addr          (box_in_addr),
        .box_in_tag           (box_in_tag),
        .box_in_data          (box_in_data),
        .fetch_req_valid      (fetch_req_valid),
        .fetch_req_lane       (fetch_req_lane),
        .fetch_req_addr       (fetch_req_addr),
        .fetch_req_tag        (fetch_req_tag),
        .serve_req_valid      (serve_req_valid),
        .serve_req_addr       (serve_req_addr),
        .serve_req_tag        (serve_req_tag),
        .serve_resp_valid     (serve_resp_valid),
        .serve_resp_tag       (serve_resp_tag),
        .serve_resp_data      (serve_resp_data),
        .lookup_req_valid     (lookup_req_valid),
        .lookup_req_word      (lookup_req_word),
        .lookup_req_tag       (lookup_req_tag),
        .lookup_resp_valid    (lookup_resp_valid),
        .lookup_resp_tag      (lookup_resp_tag),
        .lookup_resp_data     (lookup_resp_data),
        .pair_valid           (lane_pair_out_valid),
        .pair_data            (lane_pair_out_data),
        .pair_done            (lane_pair_out_done),
        .cmd_valid            (cmd_valid),
        .cmd                  (cmd),
        .pass                 (pass),
        .q                    (q),
        .base                 (base),
        .count                (lane_count),
        .pair_credit          (pair_credit),
        .offset_valid         (offset_valid),
        .offset               (offset),
        .ingest_valid         (ingest_valid),
        .ingest_lane          (ingest_lane),
        .ingest_addr          (ingest_addr),
        .ingest_entry         (ingest_entry),
        .read_valid           (read_valid),
        .read_lane            (read_lane),
        .read_addr            (read_addr),
        .gather_valid         (gather_valid),
        .gather_lane          (gather_lane),
        .gather_addr          (gather_addr),
        .gather_data          (gather_data),
        .lookup_request       (lookup_request),
        .lookup_head_address  (lookup_head_address),
        .lookup_head_tag      (lookup_head_tag),
        .lookup_grant         (lookup_grant),
        .table_valid          (table_valid),
        .table_lane           (table_lane),
        .table_tag            (table_tag),
        .table_data           (table_data),
        .count_valid          (count_valid),
        .count_value          (count_value),
        .sort_done            (lane_sort_done),
        .rdata_valid          (rdata_valid),
        .rdata                (rdata),
        .lane_pair_valid      (slice_pair_valid),
        .lane_pair_data       (slice_pair_data),
        .lane_pair_done       (slice_pair_done),
        .scatter_idle         (scatter_idle)
    );

    // ------------------------------------------------------------------------
    // Pair merge and summary
    // ------------------------------------------------------------------------

    top_pairs u_pairs (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .test_enable     (scan_en),
        .lane_pair_valid (slice_pair_valid),
        .lane_pair_data  (slice_pair_data),
        .pair_credit     (pair_credit),
        .frame_start     (frame_start),
        .drain           (drain),
        .body_count      (body_count),
        .frame_dropped   (frame_dropped),
        .frame_oversize  (frame_oversize),
        .pair_count      (pair_count),
        .summary_sent    (summary_sent),
        .pair_valid      (pair_valid),
        .pair_ready      (pair_ready),
        .pair_data       (pair_data)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    top_regs u_regs (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .access_valid  (access_valid),
        .access_write  (access_write),
        .access_word   (access_word),
        .access_wdata  (access_wdata),
        .read_data     (access_rdata),
        .phase         (phase),
        .in_flight     (in_flight),
        .frame_done    (summary_sent),
        .frame_bodies  (body_count),
        .frame_pairs   (pair_count),
        .frame_cycles  (frame_cycles),
        .dropped_body  (dropped_body),
        .oversize_body (oversize_body),
        .cell_shift    (cell_shift)
    );

    top_reg_port u_reg_port (
        .clk_reg      (clk_reg),
        .rst_reg_n    (rst_reg_n),
        .reg_req      (reg_req),
        .reg_ack      (reg_ack),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_rdata    (reg_rdata),
        .clk_core     (clk_core),
        .core_rst_n   (core_rst_n),
        .access_valid (access_valid),
        .access_write (access_write),
        .access_word  (access_word),
        .access_wdata (access_wdata),
        .read_data    (access_rdata)
    );

    // ------------------------------------------------------------------------
    // Lanes, west to east
    // ------------------------------------------------------------------------

    bpe_lane u_lane0 (
        .clk_core             (clk_core),
        .rst_core_n           (lane_rst_n[0]),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .scan_in              (scan_in[19:0]),
        .scan_out             (scan_out[19:0]),
        .ctrl_lane            (2'd0),
        .ctrl_cmd_valid       (ctrl_cmd_valid[0]),
        .ctrl_cmd             (ctrl_cmd[0]),
        .ctrl_pass            (ctrl_pass[0]),
        .ctrl_q               (ctrl_q[0]),
        .ctrl_base            (ctrl_base[0]),
        .ctrl_count           (ctrl_count[0]),
        .ctrl_pair_credit     (ctrl_pair_credit[0]),
        .sort_in_wr0_valid    (sort_in_wr0_valid[0]),
        .sort_in_wr0_addr     (sort_in_wr0_addr[0]),
        .sort_in_wr0_entry    (sort_in_wr0_entry[0]),
        .sort_in_wr1_valid    (sort_in_wr1_valid[0]),
        .sort_in_wr1_addr     (sort_in_wr1_addr[0]),
        .sort_in_wr1_entry    (sort_in_wr1_entry[0]),
        .sort_in_offset_valid (sort_in_offset_valid[0]),
        .sort_in_offset       (sort_in_offset[0]),
        .sort_in_credit       (sort_in_credit[0]),
        .sort_in_read_valid   (sort_in_read_valid[0]),
        .sort_in_read_addr    (sort_in_read_addr[0]),
        .sort_out_valid       (sort_out_valid[0]),
        .sort_out_lane        (sort_out_lane[0]),
        .sort_out_addr        (sort_out_addr[0]),
        .sort_out_entry       (sort_out_entry[0]),
        .sort_out_done        (sort_out_done[0]),
        .sort_out_count_valid (sort_out_count_valid[0]),
        .sort_out_count       (sort_out_count[0]),
        .sort_out_rdata_valid (sort_out_rdata_valid[0]),
        .sort_out_rdata       (sort_out_rdata[0]),
        .box_in_valid         (box_in_valid[0]),
        .box_in_write         (box_in_write[0]),
        .box_in_addr          (box_in_addr[0]),
        .box_in_tag           (box_in_tag[0]),
        .box_in_data          (box_in_data[0]),
        .fetch_req_valid      (fetch_req_valid[0]),
        .fetch_req_lane       (fetch_req_lane[0]),
        .fetch_req_addr       (fetch_req_addr[0]),
        .fetch_req_tag        (fetch_req_tag[0]),
        .serve_req_valid      (serve_req_valid[0]),
        .serve_req_addr       (serve_req_addr[0]),
        .serve_req_tag        (serve_req_tag[0]),
        .serve_resp_valid     (serve_resp_valid[0]),
        .serve_resp_tag       (serve_resp_tag[0]),
        .serve_resp_data      (serve_resp_data[0]),
        .lookup_req_valid     (lookup_req_valid[0]),
        .lookup_req_word      (lookup_req_word[0]),
        .lookup_req_tag       (lookup_req_tag[0]),
        .lookup_resp_valid    (lookup_resp_valid[0]),
        .lookup_resp_tag      (lookup_resp_tag[0]),
        .lookup_resp_data     (lookup_resp_data[0]),
        .pair_valid           (lane_pair_out_valid[0]),
        .pair_data            (lane_pair_out_data[0]),
        .pair_done            (lane_pair_out_done[0])
    );

    bpe_lane u_lane1 (
        .clk_core             (clk_core),
        .rst_core_n           (lane_rst_n[1]),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .scan_in              (scan_in[39:20]),
        .scan_out             (scan_out[39:20]),
        .ctrl_lane            (2'd1),
        .ctrl_cmd_valid       (ctrl_cmd_valid[1]),
        .ctrl_cmd             (ctrl_cmd[1]),
        .ctrl_pass            (ctrl_pass[1]),
        .ctrl_q               (ctrl_q[1]),
        .ctrl_base            (ctrl_base[1]),
        .ctrl_count           (ctrl_count[1]),
        .ctrl_pair_credit     (ctrl_pair_credit[1]),
        .sort_in_wr0_valid    (sort_in_wr0_valid[1]),
        .sort_in_wr0_addr     (sort_in_wr0_addr[1]),
        .sort_in_wr0_entry    (sort_in_wr0_entry[1]),
        .sort_in_wr1_valid    (sort_in_wr1_valid[1]),
        .sort_in_wr1_addr     (sort_in_wr1_addr[1]),
        .sort_in_wr1_entry    (sort_in_wr1_entry[1]),
        .sort_in_offset_valid (sort_in_offset_valid[1]),
        .sort_in_offset       (sort_in_offset[1]),
        .sort_in_credit       (sort_in_credit[1]),
        .sort_in_read_valid   (sort_in_read_valid[1]),
        .sort_in_read_addr    (sort_in_read_addr[1]),
        .sort_out_valid       (sort_out_valid[1]),
        .sort_out_lane        (sort_out_lane[1]),
        .sort_out_addr        (sort_out_addr[1]),
        .sort_out_entry       (sort_out_entry[1]),
        .sort_out_done        (sort_out_done[1]),
        .sort_out_count_valid (sort_out_count_valid[1]),
        .sort_out_count       (sort_out_count[1]),
        .sort_out_rdata_valid (sort_out_rdata_valid[1]),
        .sort_out_rdata       (sort_out_rdata[1]),
        .box_in_valid         (box_in_valid[1]),
        .box_in_write         (box_in_write[1]),
        .box_in_addr          (box_in_addr[1]),
        .box_in_tag           (box_in_tag[1]),
        .box_in_data          (box_in_data[1]),
        .fetch_req_valid      (fetch_req_valid[1]),
        .fetch_req_lane       (fetch_req_lane[1]),
        .fetch_req_addr       (fetch_req_addr[1]),
        .fetch_req_tag        (fetch_req_tag[1]),
        .serve_req_valid      (serve_req_valid[1]),
        .serve_req_addr       (serve_req_addr[1]),
        .serve_req_tag        (serve_req_tag[1]),
        .serve_resp_valid     (serve_resp_valid[1]),
        .serve_resp_tag       (serve_resp_tag[1]),
        .serve_resp_data      (serve_resp_data[1]),
        .lookup_req_valid     (lookup_req_valid[1]),
        .lookup_req_word      (lookup_req_word[1]),
        .lookup_req_tag       (lookup_req_tag[1]),
        .lookup_resp_valid    (lookup_resp_valid[1]),
        .lookup_resp_tag      (lookup_resp_tag[1]),
        .lookup_resp_data     (lookup_resp_data[1]),
        .pair_valid           (lane_pair_out_valid[1]),
        .pair_data            (lane_pair_out_data[1]),
        .pair_done            (lane_pair_out_done[1])
    );

    bpe_lane u_lane2 (
        .clk_core             (clk_core),
        .rst_core_n           (lane_rst_n[2]),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .scan_in              (scan_in[59:40]),
        .scan_out             (scan_out[59:40]),
        .ctrl_lane            (2'd2),
        .ctrl_cmd_valid       (ctrl_cmd_valid[2]),
        .ctrl_cmd             (ctrl_cmd[2]),
        .ctrl_pass            (ctrl_pass[2]),
        .ctrl_q               (ctrl_q[2]),
        .ctrl_base            (ctrl_base[2]),
        .ctrl_count           (ctrl_count[2]),
        .ctrl_pair_credit     (ctrl_pair_credit[2]),
        .sort_in_wr0_valid    (sort_in_wr0_valid[2]),
        .sort_in_wr0_addr     (sort_in_wr0_addr[2]),
        .sort_in_wr0_entry    (sort_in_wr0_entry[2]),
        .sort_in_wr1_valid    (sort_in_wr1_valid[2]),
        .sort_in_wr1_addr     (sort_in_wr1_addr[2]),
        .sort_in_wr1_entry    (sort_in_wr1_entry[2]),
        .sort_in_offset_valid (sort_in_offset_valid[2]),
        .sort_in_offset       (sort_in_offset[2]),
        .sort_in_credit       (sort_in_credit[2]),
        .sort_in_read_valid   (sort_in_read_valid[2]),
        .sort_in_read_addr    (sort_in_read_addr[2]),
        .sort_out_valid       (sort_out_valid[2]),
        .sort_out_lane        (sort_out_lane[2]),
        .sort_out_addr        (sort_out_addr[2]),
        .sort_out_entry       (sort_out_entry[2]),
        .sort_out_done        (sort_out_done[2]),
        .sort_out_count_valid (sort_out_count_valid[2]),
        .sort_out_count       (sort_out_count[2]),
        .sort_out_rdata_valid (sort_out_rdata_valid[2]),
        .sort_out_rdata       (sort_out_rdata[2]),
        .box_in_valid         (box_in_valid[2]),
        .box_in_write         (box_in_write[2]),
        .box_in_addr          (box_in_addr[2]),
        .box_in_tag           (box_in_tag[2]),
        .box_in_data          (box_in_data[2]),
        .fetch_req_valid      (fetch_req_valid[2]),
        .fetch_req_lane       (fetch_req_lane[2]),
        .fetch_req_addr       (fetch_req_addr[2]),
        .fetch_req_tag        (fetch_req_tag[2]),
        .serve_req_valid      (serve_req_valid[2]),
        .serve_req_addr       (serve_req_addr[2]),
        .serve_req_tag        (serve_req_tag[2]),
        .serve_resp_valid     (serve_resp_valid[2]),
        .serve_resp_tag       (serve_resp_tag[2]),
        .serve_resp_data      (serve_resp_data[2]),
        .lookup_req_valid     (lookup_req_valid[2]),
        .lookup_req_word      (lookup_req_word[2]),
        .lookup_req_tag       (lookup_req_tag[2]),
        .lookup_resp_valid    (lookup_resp_valid[2]),
        .lookup_resp_tag      (lookup_resp_tag[2]),
        .lookup_resp_data     (lookup_resp_data[2]),
        .pair_valid           (lane_pair_out_valid[2]),
        .pair_data            (lane_pair_out_data[2]),
        .pair_done            (lane_pair_out_done[2])
    );

    bpe_lane u_lane3 (
        .clk_core             (clk_core),
        .rst_core_n           (lane_rst_n[3]),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .scan_in              (scan_in[79:60]),
        .scan_out             (scan_out[79:60]),
        .ctrl_lane            (2'd3),
        .ctrl_cmd_valid       (ctrl_cmd_valid[3]),
        .ctrl_cmd             (ctrl_cmd[3]),
        .ctrl_pass            (ctrl_pass[3]),
        .ctrl_q               (ctrl_q[3]),
        .ctrl_base            (ctrl_base[3]),
        .ctrl_count           (ctrl_count[3]),
        .ctrl_pair_credit     (ctrl_pair_credit[3]),
        .sort_in_wr0_valid    (sort_in_wr0_valid[3]),
        .sort_in_wr0_addr     (sort_in_wr0_addr[3]),
        .sort_in_wr0_entry    (sort_in_wr0_entry[3]),
        .sort_in_wr1_valid    (sort_in_wr1_valid[3]),
        .sort_in_wr1_addr     (sort_in_wr1_addr[3]),
        .sort_in_wr1_entry    (sort_in_wr1_entry[3]),
        .sort_in_offset_valid (sort_in_offset_valid[3]),
        .sort_in_offset       (sort_in_offset[3]),
        .sort_in_credit       (sort_in_credit[3]),
        .sort_in_read_valid   (sort_in_read_valid[3]),
        .sort_in_read_addr    (sort_in_read_addr[3]),
        .sort_out_valid       (sort_out_valid[3]),
        .sort_out_lane        (sort_out_lane[3]),
        .sort_out_addr        (sort_out_addr[3]),
        .sort_out_entry       (sort_out_entry[3]),
        .sort_out_done        (sort_out_done[3]),
        .sort_out_count_valid (sort_out_count_valid[3]),
        .sort_out_count       (sort_out_count[3]),
        .sort_out_rdata_valid (sort_out_rdata_valid[3]),
        .sort_out_rdata       (sort_out_rdata[3]),
        .box_in_valid         (box_in_valid[3]),
        .box_in_write         (box_in_write[3]),
        .box_in_addr          (box_in_addr[3]),
        .box_in_tag           (box_in_tag[3]),
        .box_in_data          (box_in_data[3]),
        .fetch_req_valid      (fetch_req_valid[3]),
        .fetch_req_lane       (fetch_req_lane[3]),
        .fetch_req_addr       (fetch_req_addr[3]),
        .fetch_req_tag        (fetch_req_tag[3]),
        .serve_req_valid      (serve_req_valid[3]),
        .serve_req_addr       (serve_req_addr[3]),
        .serve_req_tag        (serve_req_tag[3]),
        .serve_resp_valid     (serve_resp_valid[3]),
        .serve_resp_tag       (serve_resp_tag[3]),
        .serve_resp_data      (serve_resp_data[3]),
        .lookup_req_valid     (lookup_req_valid[3]),
        .lookup_req_word      (lookup_req_word[3]),
        .lookup_req_tag       (lookup_req_tag[3]),
        .lookup_resp_valid    (lookup_resp_valid[3]),
        .lookup_resp_tag      (lookup_resp_tag[3]),
        .lookup_resp_data     (lookup_resp_data[3]),
        .pair_valid           (lane_pair_out_valid[3]),
        .pair_data            (lane_pair_out_data[3]),
        .pair_done            (lane_pair_out_done[3])
    );

    // ========================================================================
    // Assertions
    // ========================================================================

`ifndef SYNTHESIS
    // Fetches and lookups are tracked per lane and tag at the lane ports. A
    // request is clean when nothing can compete with it: every request its
    // lane still has open was clean, and no other lane sends one to the same
    // target lane or bank in the same cycle or has a contended one open there.
    // A clean fetch must reach the lane's input register 9 cycles after its
    // request beat and a clean lookup 6 cycles after, and every response must
    // find its tag open.
    logic [3:0][3:0] fetch_contended;
    logic [3:0][3:0] lookup_contended;
    logic [3:0][1:0] lookup_req_bank;

    for (genvar lane = 0; lane < 4; lane++) begin : lane_bank
        assign lookup_req_bank[lane] = lookup_req_word[lane][9:8];
    end

    // The checks start after a reset of at least four cycles. From an
    // unknown start state the synchronized reset can pulse low for up to two
    // cycles before the real reset, and the lanes are not cleared by that.
    logic [2:0] check_reset_cycles = 3'd0;
    logic       check_armed        = 1'b0;

    always_ff @(posedge clk_core) begin
        if (core_rst_n) begin
            check_reset_cycles <= 3'd0;
        end else if (check_reset_cycles != 3'd7) begin
            check_reset_cycles <= check_reset_cycles + 3'd1;
        end
        if (check_reset_cycles == 3'd4) begin
            check_armed <= 1'b1;
        end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : lane_check
        logic [9:0] fetch_open;
        logic [9:0] fetch_clean;
        logic [1:0] fetch_target [10];
        logic [4:0] fetch_age [10];
        logic [6:0] lookup_open;
        logic [6:0] lookup_clean;
        logic [1:0] lookup_bank [7];
        logic [4:0] lookup_age [7];
        logic [3:0] contended_targets;
        logic [3:0] contended_banks;
        logic [3:0] other_targets;
        logic [3:0] other_banks;
        logic       fetch_request_clean;
        logic       lookup_request_clean;

        always_comb begin
            contended_targets = 4'b0000;
            contended_banks   = 4'b0000;
            for (int tag = 0; tag < 10; tag++) begin
                if (fetch_open[tag] && !fetch_clean[tag]) begin
                    contended_targets[fetch_target[tag]] = 1'b1;
                end
            end
            for (int tag = 0; tag < 7; tag++) begin
                if (lookup_open[tag] && !lookup_clean[tag]) begin
                    contended_banks[lookup_bank[tag]] = 1'b1;
                end
            end
        end

        assign fetch_contended[lane]  = contended_targets;
        assign lookup_contended[lane] = contended_banks;

        always_comb begin
            fetch_request_clean  = ((fetch_open & ~fetch_clean) == 10'd0);
            lookup_request_clean = ((lookup_open & ~lookup_clean) == 7'd0);
            for (int other = 0; other < 4; other++) begin
                other_targets = fetch_contended[other];
                other_banks   = lookup_contended[other];
                if ((other != lane) && fetch_req_valid[other] && (fetch_req_lane[other] == fetch_req_lane[lane])) begin
                    fetch_request_clean = 1'b0;
                end
                if ((other != lane) && other_targets[fetch_req_lane[lane]]) begin
                    fetch_request_clean = 1'b0;
                end
                if ((other != lane) && lookup_req_valid[other] && (lookup_req_bank[other] == lookup_req_bank[lane])) begin
                    lookup_request_clean = 1'b0;
                end
                if ((other != lane) && other_banks[lookup_req_bank[lane]]) begin
                    lookup_request_clean = 1'b0;
                end
            end
        end

        always_ff @(posedge clk_core) begin
            if (!core_rst_n) begin
                fetch_open  <= 10'd0;
                lookup_open <= 7'd0;
            end else begin
                for (int tag = 0; tag < 10; tag++) begin
                    if (fetch_age[tag] != 5'd31) begin
                        fetch_age[tag] <= fetch_age[tag] + 5'd1;
                    end
                end
                for (int tag = 0; tag < 7; tag++) begin
                    if (lookup_age[tag] != 5'd31) begin
                        lookup_age[tag] <= lookup_age[tag] + 5'd1;
                    end
                end

                // responses, counted at the top's output register
                if (box_in_valid[lane] && !box_in_write[lane]) begin
                    assert (!check_armed || fetch_open[box_in_tag[lane]]);
                    assert (!check_armed || !fetch_clean[box_in_tag[lane]] || (fetch_age[box_in_tag[lane]] == 5'd8));
                    fetch_open[box_in_tag[lane]] <= 1'b0;
                end
                if (lookup_resp_valid[lane]) begin
                    assert (!check_armed || lookup_open[lookup_resp_tag[lane]]);
                    assert (!check_armed || !lookup_clean[lookup_resp_tag[lane]] || (lookup_age[lookup_resp_tag[lane]] == 5'd5));
                    lookup_open[lookup_resp_tag[lane]] <= 1'b0;
                end

                // requests, counted at the lane's output register
                if (fetch_req_valid[lane]) begin
                    fetch_open[fetch_req_tag[lane]]   <= 1'b1;
                    fetch_clean[fetch_req_tag[lane]]  <= fetch_request_clean;
                    fetch_target[fetch_req_tag[lane]] <= fetch_req_lane[lane];
                    fetch_age[fetch_req_tag[lane]]    <= 5'd1;
                end
                if (lookup_req_valid[lane]) begin
                    lookup_open[lookup_req_tag[lane]]  <= 1'b1;
                    lookup_clean[lookup_req_tag[lane]] <= lookup_request_clean;
                    lookup_bank[lookup_req_tag[lane]]  <= lookup_req_bank[lane];
                    lookup_age[lookup_req_tag[lane]]   <= 5'd1;
                end
            end
        end
    end
`endif

endmodule
