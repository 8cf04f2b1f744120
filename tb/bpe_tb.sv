// ============================================================================
// bpe_tb.sv : self-checking top-level testbench of bpe_top
// ============================================================================

`timescale 1ns/1ps

module bpe_tb;

// ============================================================================
// Runs
// ============================================================================

// Sign-off runs, one plusargs entry each. The sign-off command adds +period_ns.
localparam int RUN_COUNT = 12;

localparam string RUN_LIST [RUN_COUNT] = '{
    "+test=workload +seed=1",
    "+test=stalls +seed=2",
    "+test=sizes +seed=3",
    "+test=corners +seed=4",
    "+test=registers +seed=5",
    "+test=core_reset +seed=6",
    "+test=core_reset_access +seed=7",
    "+test=reg_reset_access +seed=8",
    "+test=min_resets +seed=9",
    "+test=stalls +seed=10",
    "+test=corners +seed=11",
    "+test=sizes +seed=12"
};

// ============================================================================
// Constants
// ============================================================================

localparam int          MAX_BODIES        = 2048;
localparam int          BODY_SLOTS        = 4096;
localparam logic [31:0] ID_VALUE          = 32'h4250_4531;
localparam int          CONTROL_RESET     = 12;
localparam int          CORE_RESET_MIN    = 16;
localparam int          REG_RESET_MIN     = 8;
localparam int          CORE_RESET_START  = 24;
localparam int          REG_RESET_START   = 10;

localparam real         REG_PERIOD_NS     = 5.0;
localparam real         REG_PHASE_NS      = 1.379;
localparam real         SAMPLE_LEAD_NS    = 0.05;
localparam real         DRIVE_LAG_NS      = 0.1;

// A reset pin reaches the outputs through two synchronizer stages and the
// output register, so pair_valid and reg_ack are judged from the fourth edge
// of a reset on. body_ready is low from the second edge after rst_core_n is
// sampled low, where the ingest logic is cleared, through the tenth edge
// after it is sampled high. Tests start READY_SETTLE cycles after power-up.
localparam int          RESET_LAG         = 3;
localparam int          INGEST_LAG        = 2;
localparam int          READY_RELEASE     = 10;
localparam int          READY_SETTLE      = 12;
localparam int          REG_TIMEOUT       = 400;
localparam int          FRAME_TIMEOUT     = 60000;
localparam int          FRAME_LIMIT       = 16000;

// The workload run holds its longest frame to the frame time of the
// integration notes (section Frame time), which is that of seed 1. The bench
// is deterministic, so the tolerance allows for no spread between runs. It is
// the precision to which the notes state the figure.
localparam int          FRAME_DATASHEET_CYCLES  = 10047;
localparam int          FRAME_DATASHEET_SEED    = 1;
localparam int          FRAME_TOLERANCE_PERCENT = 1;

localparam int          MAX_PRINTED       = 40;
localparam int          FETCH_TAGS        = 10;
localparam int          FAR_LOW_FILL      = 10;
localparam int          FAR_HIGH_FILL     = 23;

// A counter may show a finished frame this long after its summary beat.
localparam real         UPDATE_SLACK_NS   = 20.0;

localparam logic [11:0] ADDR_ID           = 12'h000;
localparam logic [11:0] ADDR_CONTROL      = 12'h004;
localparam logic [11:0] ADDR_STATUS       = 12'h008;
localparam logic [11:0] ADDR_FRAMES       = 12'h00C;
localparam logic [11:0] ADDR_BODIES       = 12'h010;
localparam logic [11:0] ADDR_PAIRS        = 12'h014;
localparam logic [11:0] ADDR_DROPPED      = 12'h018;
localparam logic [11:0] ADDR_OVERSIZE     = 12'h01C;
localparam logic [11:0] ADDR_CYCLES       = 12'h020;
localparam logic [11:0] ADDR_SCRATCH      = 12'h024;

localparam int          READY_ALWAYS      = 0;
localparam int          READY_RANDOM      = 1;
localparam int          READY_BURSTS      = 2;
localparam int          READY_LOW         = 3;

localparam int          CHECK_NONE        = 0;
localparam int          CHECK_VALUE       = 1;
localparam int          CHECK_COUNTER     = 2;

localparam int          REG_IDLE          = 0;
localparam int          REG_WAIT_ACK      = 1;
localparam int          REG_ACKED         = 2;
localparam int          REG_WAIT_LOW      = 3;

// ============================================================================
// Design under test
// ============================================================================

logic          clk_core   = 1'b0;
logic          clk_reg    = 1'b0;
logic          rst_core_n = 1'b0;
logic          rst_reg_n  = 1'b0;
logic          body_valid = 1'b0;
wire           body_ready;
logic [127:0]  body_data  = '0;
logic          body_last  = 1'b0;
wire           pair_valid;
logic          pair_ready = 1'b0;
wire  [63:0]   pair_data;
logic          reg_req    = 1'b0;
wire           reg_ack;
logic          reg_write  = 1'b0;
logic [11:0]   reg_addr   = '0;
logic [31:0]   reg_wdata  = '0;
wire  [31:0]   reg_rdata;
logic          scan_en    = 1'b0;
logic          test_mode  = 1'b0;
logic [108:0]  scan_in    = '0;
wire  [108:0]  scan_out;

bpe_top dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .body_valid (body_valid),
    .body_ready (body_ready),
    .body_data  (body_data),
    .body_last  (body_last),
    .pair_valid (pair_valid),
    .pair_ready (pair_ready),
    .pair_data  (pair_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
);

// ============================================================================
// Run state
// ============================================================================

string        test_name      = "";
int           seed           = 1;
real          period_ns      = 0.88889;
real          core_high_ns   = 0.444;
real          core_low_ns    = 0.445;
real          watchdog_ns    = 100000.0;
int           error_count    = 0;
bit           run_finished   = 1'b0;
bit           stream_stop    = 1'b0;
bit           stream_done    = 1'b0;

// Register handshake phase at the start of each core [0] and register [1] reset
int           reset_phase_count [2][4];

// Scene content and stream timing draw from separate generators, so a frame
// does not change when the design's timing does.
logic [31:0]  scene_state    = 32'h1;
logic [31:0]  timing_state   = 32'h2;

// ============================================================================
// Reporting
// ============================================================================

function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count <= MAX_PRINTED)
        $display("ERROR at %0.3f ns: %s", $realtime, message);
    else if (error_count == MAX_PRINTED + 1)
        $display("ERROR at %0.3f ns: further errors not printed", $realtime);
endfunction

function automatic void report_reset_phases(input int domain, input string name);
    $display("%s resets by register handshake phase: %0d idle, %0d waiting for reg_ack, %0d acknowledged, %0d %s",
             name, reset_phase_count[domain][REG_IDLE], reset_phase_count[domain][REG_WAIT_ACK],
             reset_phase_count[domain][REG_ACKED], reset_phase_count[domain][REG_WAIT_LOW], "request low");
endfunction

function automatic void finish_run();
    if (run_finished)
        return;
    run_finished = 1'b1;
    $display("%0d frames checked, %0d abandoned by reset, %0d errors", summary_total, abandoned_total, error_count);
    if (error_count == 0)
        $display("BENCH PASS");
    else
        $display("BENCH FAIL");
    $finish;
endfunction

function automatic void fatal(input string message);
    fail(message);
    finish_run();
endfunction

// ============================================================================
// Random numbers
// ============================================================================

function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
endfunction

function automatic logic [31:0] scene_random();
    scene_state = xorshift(scene_state);
    return scene_state;
endfunction

function automatic int scene_below(input int limit);
    return int'(scene_random() % 32'(limit));
endfunction

function automatic int scene_range(input int low, input int high);
    return low + scene_below(high - low + 1);
endfunction

function automatic bit scene_chance(input int percent);
    return scene_below(100) < percent;
endfunction

function automatic logic [31:0] timing_random();
    timing_state = xorshift(timing_state);
    return timing_state;
endfunction

function automatic int timing_below(input int limit);
    return int'(timing_random() % 32'(limit));
endfunction

function automatic bit timing_chance(input int percent);
    return timing_below(100) < percent;
endfunction

// ============================================================================
// Scenes
// ============================================================================

// Tests queue scene steps, and the core drive expands them into bodies when a
// frame is sent. The simulator copies a module function into every caller, so
// each generator is called from that one place only.
localparam int SCENE_BOX      = 0;
localparam int SCENE_CENTERED = 1;
localparam int SCENE_UNIFORM  = 2;
localparam int SCENE_CLUSTER  = 3;
localparam int SCENE_END      = 4;

typedef struct packed {
    int kind;
    int p0;
    int p1;
    int p2;
    int p3;
    int p4;
    int p5;
    int p6;
    int p7;
    int p8;
} scene_step_t;

scene_step_t  scene_steps [$];
int           scene_open_steps = 0;
logic [127:0] scene [$];

function automatic void add_box(input int minx, input int miny, input int minz,
                                input int maxx, input int maxy, input int maxz,
                                input int mask, input int is_static);
    scene_steps.push_back('{SCENE_BOX, minx, miny, minz, maxx, maxy, maxz, mask, is_static, 0});
    scene_open_steps = scene_open_steps + 1;
endfunction

function automatic void add_centered(input int cx, input int cy, input int cz,
                                     input int ex, input int ey, input int ez,
                                     input int mask, input int is_static);
    scene_steps.push_back('{SCENE_CENTERED, cx, cy, cz, ex, ey, ez, mask, is_static, 0});
    scene_open_steps = scene_open_steps + 1;
endfunction

// Bodies with uniform centers in [origin, origin + span) on each axis, extents up to max_extent
function automatic void scene_uniform(input int count, input int origin, input int span,
                                      input int max_extent, input int static_percent,
                                      input int full_percent);
    scene_steps.push_back('{SCENE_UNIFORM, count, origin, span, max_extent, static_percent, full_percent, 0, 0, 0});
    scene_open_steps = scene_open_steps + 1;
endfunction

// Bodies with centers in [x0, x0 + span) on each axis, extents in [min_extent, max_extent]
function automatic void scene_cluster(input int count, input int x0, input int y0, input int z0,
                                      input int span, input int min_extent, input int max_extent,
                                      input int static_percent, input int full_percent);
    scene_steps.push_back('{SCENE_CLUSTER, count, x0, y0, z0, span, min_extent, max_extent,
                            static_percent, full_percent});
    scene_open_steps = scene_open_steps + 1;
endfunction

// Workload world: 16 cells of 4,096 on each axis, extents up to one cell
function automatic void scene_workload(input int count);
    scene_uniform(count, 0, 65536, 4096, 4, 90);
endfunction

task automatic send_scene();
    if (scene_open_steps == 0)
        fatal("bench: empty scene");
    scene_steps.push_back('{SCENE_END, 0, 0, 0, 0, 0, 0, 0, 0, 0});
    scene_open_steps = 0;
endtask

// ============================================================================
// Body words
// ============================================================================

function automatic void make_body(input int minx, input int miny, input int minz,
                                  input int maxx, input int maxy, input int maxz,
                                  input int mask, input int is_static);
    logic [127:0] word;
    word          = '0;
    word[15:0]    = 16'(minx);
    word[31:16]   = 16'(miny);
    word[47:32]   = 16'(minz);
    word[63:48]   = 16'(maxx);
    word[79:64]   = 16'(maxy);
    word[95:80]   = 16'(maxz);
    word[111:96]  = 16'(scene_random());
    word[115:112] = 4'(mask);
    word[116]     = is_static != 0;

    // Ignored bits carry noise
    word[127:117] = 11'(scene_random());
    scene.push_back(word);
endfunction

function automatic int axis_low(input int center, input int extent);
    int low;
    low = center - extent / 2;
    if (low < 0)
        low = 0;
    if (low + extent > 65535)
        low = 65535 - extent;
    return low;
endfunction

function automatic int random_mask(input int full_percent);
    if (scene_chance(full_percent))
        return 15;
    return scene_range(1, 15);
endfunction

// Draw every body of one step
function automatic void expand_step(input scene_step_t step);
    int count;
    int center [3];
    int extent [3];
    int low [3];
    int mask;
    int is_static;

    count = 1;
    if (step.kind == SCENE_UNIFORM || step.kind == SCENE_CLUSTER)
        count = step.p0;

    for (int i = 0; i < count; i++) begin
        case (step.kind)
            SCENE_BOX: begin
                make_body(step.p0, step.p1, step.p2, step.p3, step.p4, step.p5, step.p6, step.p7);
                continue;
            end
            SCENE_CENTERED: begin
                center    = '{step.p0, step.p1, step.p2};
                extent    = '{step.p3, step.p4, step.p5};
                mask      = step.p6;
                is_static = step.p7;
            end
            SCENE_UNIFORM: begin
                for (int axis = 0; axis < 3; axis++)
                    center[axis] = step.p1 + scene_below(step.p2);
                for (int axis = 0; axis < 3; axis++)
                    extent[axis] = scene_below(step.p3 + 1);
                mask      = random_mask(step.p5);
                is_static = scene_chance(step.p4);
            end
            default: begin
                center[0] = step.p1 + scene_below(step.p4);
                center[1] = step.p2 + scene_below(step.p4);
                center[2] = step.p3 + scene_below(step.p4);
                for (int axis = 0; axis < 3; axis++)
                    extent[axis] = scene_range(step.p5, step.p6);
                mask      = random_mask(step.p8);
                is_static = scene_chance(step.p7);
            end
        endcase
        for (int axis = 0; axis < 3; axis++)
            low[axis] = axis_low(center[axis], extent[axis]);
        make_body(low[0], low[1], low[2], low[0] + extent[0], low[1] + extent[1], low[2] + extent[2],
                  mask, is_static);
    end
endfunction

// Turn every finished scene into a frame on the body queue
function automatic void expand_scenes();
    scene_step_t step;
    while (scene_steps.size() > 0 && scene_open_steps < scene_steps.size()) begin
        step = scene_steps.pop_front();
        if (step.kind == SCENE_END) begin
            for (int i = 0; i < scene.size(); i++)
                body_queue.push_back({i == scene.size() - 1, scene[i]});
            scene.delete();
        end else begin
            expand_step(step);
        end
    end
endfunction

// ============================================================================
// Body stream
// ============================================================================

logic [128:0] body_queue [$];
bit           offer_active     = 1'b0;
int           body_gap_percent = 0;

// No body is offered for a transfer before this core edge
int           body_release_edge = 0;

// The source keeps offering through the next core reset until it sees
// body_ready low, and then drops the rest of its queue.
bit           offer_through_reset = 1'b0;

// ============================================================================
// Pair stream readiness
// ============================================================================

int pair_ready_mode    = READY_ALWAYS;
int pair_ready_percent = 100;
int burst_low_min      = 100;
int burst_low_max      = 800;
int burst_high_min     = 20;
int burst_high_max     = 200;
int burst_left         = 0;

function automatic void next_pair_ready();
    case (pair_ready_mode)
        READY_ALWAYS: pair_ready = 1'b1;
        READY_RANDOM: pair_ready = timing_chance(pair_ready_percent);
        READY_BURSTS: begin
            if (burst_left == 0) begin
                pair_ready = !pair_ready;
                if (pair_ready)
                    burst_left = burst_high_min + timing_below(burst_high_max - burst_high_min + 1);
                else
                    burst_left = burst_low_min + timing_below(burst_low_max - burst_low_min + 1);
            end
            burst_left = burst_left - 1;
        end
        default: pair_ready = 1'b0;
    endcase
endfunction

// ============================================================================
// Frame model
// ============================================================================

bit           frame_open       = 1'b0;
bit           frame_closed     = 1'b0;
int           frame_first_edge = 0;
int           frame_shift      = CONTROL_RESET;
int           rx_count         = 0;
logic [127:0] rx_body [BODY_SLOTS];
logic [63:0]  rx_beats [$];
int           rx_edges [$];
bit           expected [int];

int           b_min [3][MAX_BODIES];
int           b_max [3][MAX_BODIES];
int           b_cell [3][MAX_BODIES];
int           b_mask [MAX_BODIES];
bit           b_static [MAX_BODIES];
int           b_id [MAX_BODIES];

int           summary_total    = 0;
int           abandoned_total  = 0;
int           longest_frame    = 0;
int           last_pair_edges [$];

// A frame opened while a CONTROL write is in flight may take the value from
// before or after it, where a test allows it. Its bodies 0 and 1 must then
// pair under exactly one of the two values.
bit           shift_either     = 1'b0;
bit           frame_either     = 1'b0;
int           frame_shift_new  = 0;
int           last_frame_shift = 0;

function automatic int processed_count();
    return (rx_count > MAX_BODIES) ? MAX_BODIES : rx_count;
endfunction

function automatic bit is_neighbor(input int a, input int b);
    int d;
    d = (a - b) & 15;
    return d == 0 || d == 1 || d == 15;
endfunction

function automatic bit is_oversize(input int index);
    for (int axis = 0; axis < 3; axis++)
        if (b_max[axis][index] - b_min[axis][index] > (1 << frame_shift))
            return 1'b1;
    return 1'b0;
endfunction

// Decode the processed bodies and search every pair
function automatic void compute_expected();
    int n;
    n = processed_count();
    expected.delete();

    for (int i = 0; i < n; i++) begin
        for (int axis = 0; axis < 3; axis++) begin
            b_min[axis][i]  = int'(rx_body[i][16 * axis +: 16]);
            b_max[axis][i]  = int'(rx_body[i][48 + 16 * axis +: 16]);
            b_cell[axis][i] = ((b_min[axis][i] + b_max[axis][i]) >> 1) >> frame_shift;
        end
        b_id[i]     = int'(rx_body[i][111:96]);
        b_mask[i]   = int'(rx_body[i][115:112]);
        b_static[i] = rx_body[i][116];
    end

    for (int i = 0; i < n; i++) begin
        for (int j = i + 1; j < n; j++) begin
            if (b_min[0][i] > b_max[0][j] || b_min[0][j] > b_max[0][i])
                continue;
            if (b_min[1][i] > b_max[1][j] || b_min[1][j] > b_max[1][i])
                continue;
            if (b_min[2][i] > b_max[2][j] || b_min[2][j] > b_max[2][i])
                continue;
            if ((b_mask[i] & b_mask[j]) == 0)
                continue;
            if (b_static[i] && b_static[j])
                continue;
            if (!is_neighbor(b_cell[0][i], b_cell[0][j]) ||
                !is_neighbor(b_cell[1][i], b_cell[1][j]) ||
                !is_neighbor(b_cell[2][i], b_cell[2][j]))
                continue;
            expected[i * MAX_BODIES + j] = 1'b1;
        end
    end
endfunction

function automatic string pair_reason(input int i, input int j);
    for (int axis = 0; axis < 3; axis++)
        if (b_min[axis][i] > b_max[axis][j] || b_min[axis][j] > b_max[axis][i])
            return $sformatf("boxes apart on axis %0d", axis);
    if ((b_mask[i] & b_mask[j]) == 0)
        return "masks share no bit";
    if (b_static[i] && b_static[j])
        return "both static";
    return $sformatf("keys not neighbors (cells %0d,%0d,%0d and %0d,%0d,%0d)",
                     b_cell[0][i], b_cell[1][i], b_cell[2][i], b_cell[0][j], b_cell[1][j], b_cell[2][j]);
endfunction

function automatic void open_frame();
    frame_open       = 1'b1;
    frame_closed     = 1'b0;
    frame_first_edge = core_edge;
    frame_shift      = ctrl_model;
    frame_either     = 1'b0;
    rx_count         = 0;
    rx_beats.delete();
    rx_edges.delete();
    if (reg_phase != REG_IDLE && cur_write && cur_addr[11:2] == ADDR_CONTROL[11:2]) begin
        frame_either    = shift_either;
        frame_shift_new = int'(cur_data[3:0]);
        if (!shift_either)
            fail("bench: a CONTROL write is in flight at a frame's first body, so its cell_shift is not known");
    end
endfunction

function automatic void take_body(input logic [127:0] word, input bit last);
    if (!frame_open)
        open_frame();
    if (rx_count >= BODY_SLOTS)
        fatal("bench: frame longer than the bench holds");
    rx_body[rx_count] = word;
    rx_count = rx_count + 1;
    if (last) begin
        frame_closed = 1'b1;
        compute_expected();
    end
endfunction

function automatic void abandon_frame();
    if (frame_open)
        abandoned_total = abandoned_total + 1;
    frame_open   = 1'b0;
    frame_closed = 1'b0;
    rx_count     = 0;
    rx_beats.delete();
    rx_edges.delete();
endfunction

// Check every pair beat and the summary, then update the register model
function automatic void finish_frame(input logic [63:0] summary);
    int  n;
    int  dropped;
    int  oversize;
    int  cycles;
    int  index_a;
    int  index_b;
    int  key;
    int  missing;
    bit  seen [int];
    bit  first_pair;

    // The first two bodies show which value the frame took, and every other
    // body is then checked against that value
    if (frame_either) begin
        first_pair = 1'b0;
        foreach (rx_beats[k])
            if (rx_beats[k][53:32] == {11'd1, 11'd0} || rx_beats[k][53:32] == {11'd0, 11'd1})
                first_pair = 1'b1;
        compute_expected();
        if (expected.exists(1) != first_pair) begin
            frame_shift = frame_shift_new;
            compute_expected();
        end
    end

    n        = processed_count();
    dropped  = rx_count - n;
    oversize = 0;
    for (int i = 0; i < n; i++)
        if (is_oversize(i))
            oversize = oversize + 1;
    cycles   = core_edge - frame_first_edge + 1;

    // Pair beats
    foreach (rx_beats[k]) begin
        index_a = int'(rx_beats[k][42:32]);
        index_b = int'(rx_beats[k][53:43]);
        if (rx_beats[k][62:54] != 0)
            fail($sformatf("frame %0d: pair beat %h has reserved bits set", summary_total, rx_beats[k]));
        if (index_a >= n || index_b >= n) begin
            fail($sformatf("frame %0d: pair beat %h names index %0d or %0d, but %0d bodies were processed",
                           summary_total, rx_beats[k], index_a, index_b, n));
            continue;
        end
        if (index_a == index_b) begin
            fail($sformatf("frame %0d: body %0d paired with itself", summary_total, index_a));
            continue;
        end
        if (int'(rx_beats[k][15:0]) != b_id[index_a] || int'(rx_beats[k][31:16]) != b_id[index_b])
            fail($sformatf("frame %0d: pair %0d,%0d carries IDs %h,%h, bodies have %h,%h",
                           summary_total, index_a, index_b, rx_beats[k][15:0], rx_beats[k][31:16],
                           16'(b_id[index_a]), 16'(b_id[index_b])));
        key = (index_a < index_b) ? index_a * MAX_BODIES + index_b : index_b * MAX_BODIES + index_a;
        if (seen.exists(key)) begin
            fail($sformatf("frame %0d: pair %0d,%0d sent twice", summary_total, index_a, index_b));
            continue;
        end
        seen[key] = 1'b1;
        if (!expected.exists(key))
            fail($sformatf("frame %0d: pair %0d,%0d is not expected: %s", summary_total, index_a, index_b,
                           pair_reason(index_a, index_b)));
    end

    // Pairs not sent
    missing = 0;
    foreach (expected[k]) begin
        if (!seen.exists(k)) begin
            missing = missing + 1;
            if (missing <= 5)
                fail($sformatf("frame %0d: pair %0d,%0d missing", summary_total, k / MAX_BODIES, k % MAX_BODIES));
        end
    end
    if (missing > 5)
        fail($sformatf("frame %0d: %0d pairs missing in all", summary_total, missing));

    // Summary beat
    if (summary[62:38] != 0)
        fail($sformatf("frame %0d: summary %h has reserved bits set", summary_total, summary));
    if (int'(summary[23:0]) != (rx_beats.size() & 24'hFFFFFF))
        fail($sformatf("frame %0d: summary counts %0d pairs, %0d pair beats were sent",
                       summary_total, summary[23:0], rx_beats.size()));
    if (int'(summary[35:24]) != n)
        fail($sformatf("frame %0d: summary counts %0d bodies, expected %0d", summary_total, summary[35:24], n));
    if (summary[36] != (dropped > 0))
        fail($sformatf("frame %0d: summary dropped flag %0d, %0d bodies dropped", summary_total, summary[36], dropped));
    if (summary[37] != (oversize > 0))
        fail($sformatf("frame %0d: summary oversize flag %0d, %0d oversize bodies",
                       summary_total, summary[37], oversize));

    $display("frame %0d: %0d bodies (%0d dropped), %0d pairs of %0d expected, %0d oversize, cell_shift %0d, %0d cycles",
             summary_total, n, dropped, rx_beats.size(), expected.num(), oversize, frame_shift, cycles);

    if (cycles > longest_frame)
        longest_frame = cycles;
    last_pair_edges  = rx_edges;
    last_frame_shift = frame_shift;
    summary_total    = summary_total + 1;

    // Register model
    model_frames   = model_frames + 1;
    model_bodies   = n;
    model_pairs    = rx_beats.size();
    model_dropped  = model_dropped + dropped;
    model_oversize = model_oversize + oversize;
    model_cycles   = cycles;
    push_snapshot();

    frame_open   = 1'b0;
    frame_closed = 1'b0;
endfunction

// ============================================================================
// Register model
// ============================================================================

int  model_frames   = 0;
int  model_bodies   = 0;
int  model_pairs    = 0;
int  model_dropped  = 0;
int  model_oversize = 0;
int  model_cycles   = 0;
int  ctrl_model     = CONTROL_RESET;

real snap_time [$];
int  snap_frames [$];
int  snap_bodies [$];
int  snap_pairs [$];
int  snap_dropped [$];
int  snap_oversize [$];
int  snap_cycles [$];

function automatic void push_snapshot();
    snap_time.push_back($realtime);
    snap_frames.push_back(model_frames);
    snap_bodies.push_back(model_bodies);
    snap_pairs.push_back(model_pairs);
    snap_dropped.push_back(model_dropped);
    snap_oversize.push_back(model_oversize);
    snap_cycles.push_back(model_cycles);
endfunction

function automatic void reset_model();
    model_frames   = 0;
    model_bodies   = 0;
    model_pairs    = 0;
    model_dropped  = 0;
    model_oversize = 0;
    model_cycles   = 0;
    ctrl_model     = CONTROL_RESET;
    snap_time.delete();
    snap_frames.delete();
    snap_bodies.delete();
    snap_pairs.delete();
    snap_dropped.delete();
    snap_oversize.delete();
    snap_cycles.delete();
    push_snapshot();
endfunction

function automatic int snapshot_value(input logic [11:0] address, input int index);
    case (address)
        ADDR_FRAMES:   return snap_frames[index];
        ADDR_BODIES:   return snap_bodies[index] & 32'hFFF;
        ADDR_PAIRS:    return snap_pairs[index] & 32'hFF_FFFF;
        ADDR_DROPPED:  return snap_dropped[index];
        ADDR_OVERSIZE: return snap_oversize[index];
        ADDR_CYCLES:   return snap_cycles[index];
        default:       return 0;
    endcase
endfunction

// A read may return the state before or after any frame that finished while it was in flight
function automatic void check_counter(input string name, input logic [11:0] address, input logic [31:0] value,
                                      input real t_request, input real t_ack);
    int  low;
    int  high;
    bit  match;
    string allowed;
    low  = 0;
    high = 0;
    for (int k = 0; k < snap_time.size(); k++) begin
        if (snap_time[k] <= t_request - UPDATE_SLACK_NS)
            low = k;
        if (snap_time[k] <= t_ack)
            high = k;
    end
    match   = 1'b0;
    allowed = "";
    for (int k = low; k <= high; k++) begin
        if (value == 32'(snapshot_value(address, k)))
            match = 1'b1;
        allowed = {allowed, $sformatf(" %0d", snapshot_value(address, k))};
    end
    if (!match)
        fail($sformatf("%s reads %0d, expected one of%s", name, value, allowed));
endfunction

// ============================================================================
// Core clock domain
// ============================================================================

int           core_edge          = 0;
int           core_reset_until   = CORE_RESET_START;
int           core_reset_request = 0;
bit           prev_rst_core      = 1'b1;
int           core_assert_edge   = 1;
int           core_release_edge  = -1;
real          core_fall_time     = 0.0;
real          core_edge_time     = 0.0;
bit           hold_pending       = 1'b0;
logic [63:0]  hold_data          = '0;

// Bodies at the first edges of a core reset, and body_ready around it
int           reset_bodies       = 0;
int           reset_offer_mask   = 0;
int           ready_low_first    = -1;
int           ready_high_first   = -1;

// Sample just before a rising edge: what the design sees at that edge
function automatic void core_sample();
    bit unjudged;
    bit must_be_low;
    bit ready_low;
    bit body_transfer;
    bit pair_transfer;

    core_edge      = core_edge + 1;
    core_edge_time = $realtime + SAMPLE_LEAD_NS;

    // Reset pin
    if (!rst_core_n && prev_rst_core) begin
        core_assert_edge = core_edge;
        reset_phase_count[0][reg_phase] = reset_phase_count[0][reg_phase] + 1;
        abandon_frame();
        reset_model();
        hold_pending     = 1'b0;
        reset_offer_mask = 0;
        ready_low_first  = -1;
    end
    if (rst_core_n && !prev_rst_core) begin
        core_release_edge = core_edge;
        ready_high_first  = -1;
    end
    prev_rst_core = rst_core_n;

    // Body stream through a core reset and its startup
    ready_low = (!rst_core_n && core_edge >= core_assert_edge + INGEST_LAG) ||
                (rst_core_n && core_edge <= core_release_edge + READY_RELEASE);
    if (!rst_core_n) begin
        if (body_valid && core_edge < core_assert_edge + RESET_LAG)
            reset_offer_mask = reset_offer_mask | (1 << (core_edge - core_assert_edge));
        if (ready_low_first < 0 && body_ready === 1'b0)
            ready_low_first = core_edge - core_assert_edge;
    end else if (ready_high_first < 0 && body_ready === 1'b1) begin
        ready_high_first = core_edge - core_release_edge;
    end

    if (ready_low && body_ready !== 1'b0) begin
        if (!rst_core_n && body_valid)
            fail($sformatf("body taken at edge %0d after rst_core_n is sampled low (edge %0d), %s",
                           core_edge - core_assert_edge, core_edge, "where the ingest logic is in reset"));
        else if (!rst_core_n)
            fail($sformatf("body_ready is %b at edge %0d after rst_core_n is sampled low (edge %0d), %s",
                           body_ready, core_edge - core_assert_edge, core_edge, "where the ingest logic is in reset"));
        else
            fail($sformatf("body_ready is %b at edge %0d after rst_core_n is sampled high (edge %0d), %s %0d",
                           body_ready, core_edge - core_release_edge, core_edge, "before the startup ends at edge",
                           READY_RELEASE));
    end

    // Bodies taken at the first two edges join the abandoned frame
    if (!rst_core_n && body_valid && body_ready === 1'b1) begin
        void'(body_queue.pop_front());
        offer_active = 1'b0;
        if (!ready_low)
            reset_bodies = reset_bodies + 1;
    end
    if (!rst_core_n && offer_through_reset && body_ready !== 1'b1) begin
        body_queue.delete();
        offer_active        = 1'b0;
        offer_through_reset = 1'b0;
    end

    unjudged    = !rst_core_n && core_edge < core_assert_edge + RESET_LAG;
    must_be_low = (!rst_core_n && core_edge >= core_assert_edge + RESET_LAG) ||
                  (rst_core_n && core_edge == core_release_edge);
    if (unjudged)
        return;

    if (must_be_low) begin
        if (pair_valid !== 1'b0)
            fail($sformatf("pair_valid is %b during the core reset (edge %0d)", pair_valid, core_edge));
        hold_pending = 1'b0;
        return;
    end

    if ($isunknown(body_ready) || $isunknown(pair_valid))
        fail("body_ready or pair_valid unknown after reset");

    // body_ready rule
    if (!ready_low) begin
        if (frame_closed && body_ready)
            fail($sformatf("body_ready high between a frame's last body and its summary beat (edge %0d)", core_edge));
        if (!frame_closed && !body_ready)
            fail($sformatf("body_ready low while the engine is idle or ingesting (edge %0d)", core_edge));
    end

    // Pair stream hold
    if (hold_pending) begin
        if (!pair_valid)
            fail("pair_valid fell while pair_ready was low");
        else if (pair_data !== hold_data)
            fail($sformatf("pair_data changed from %h to %h while pair_ready was low", hold_data, pair_data));
    end
    hold_pending = pair_valid && !pair_ready;
    hold_data    = pair_data;

    if (pair_valid && !frame_closed)
        fail($sformatf("pair_valid high with no frame between its last body and its summary (beat %h)", pair_data));

    // Transfers at this edge
    body_transfer = body_valid && body_ready;
    pair_transfer = pair_valid && pair_ready;

    if (pair_transfer && frame_closed) begin
        if (pair_data[63])
            finish_frame(pair_data);
        else begin
            rx_beats.push_back(pair_data);
            rx_edges.push_back(core_edge);
        end
    end

    if (body_transfer) begin
        take_body(body_data, body_last);
        void'(body_queue.pop_front());
        offer_active = 1'b0;
    end
endfunction

// Drive just after a rising edge: what the design sees at the next edge
function automatic void core_drive();
    logic [128:0] head;

    // Reset pin
    if (core_reset_request > 0) begin
        core_reset_until   = core_edge + core_reset_request;
        core_reset_request = 0;
    end
    if (core_edge + 1 <= core_reset_until) begin
        if (rst_core_n) begin
            if (!offer_through_reset) begin
                body_queue.delete();
                offer_active = 1'b0;
            end
            core_fall_time = $realtime;
        end
        rst_core_n = 1'b0;
    end else begin
        rst_core_n = 1'b1;
    end

    // Body stream
    expand_scenes();
    if (!rst_core_n && !offer_through_reset) begin
        offer_active = 1'b0;
    end else if (!offer_active && body_queue.size() > 0 && core_edge + 1 >= body_release_edge &&
                 !timing_chance(body_gap_percent)) begin
        offer_active = 1'b1;
    end
    if (offer_active) begin
        head       = body_queue[0];
        body_valid = 1'b1;
        body_data  = head[127:0];
        body_last  = head[128];
    end else begin
        body_valid = 1'b0;
        body_data  = {timing_random(), timing_random(), timing_random(), timing_random()};
        body_last  = timing_random() & 1;
    end

    // Pair stream
    next_pair_ready();
endfunction

task automatic run_core_clock();
    forever begin
        #(core_low_ns - SAMPLE_LEAD_NS);
        core_sample();
        #(SAMPLE_LEAD_NS);
        clk_core = 1'b1;
        #(DRIVE_LAG_NS);
        core_drive();
        #(core_high_ns - DRIVE_LAG_NS);
        clk_core = 1'b0;
    end
endtask

// ============================================================================
// Register clock domain
// ============================================================================

int           reg_edge          = 0;
int           reg_reset_until   = REG_RESET_START;
int           reg_reset_request = 0;
bit           prev_rst_reg      = 1'b1;
int           reg_assert_edge   = 1;
int           reg_release_edge  = -1;
bit           prev_ack          = 1'b0;

int           reg_phase         = REG_IDLE;
int           reg_phase_cycles  = 0;
bit           cur_write         = 1'b0;
logic [11:0]  cur_addr          = '0;
logic [31:0]  cur_data          = '0;
int           cur_ticket        = -1;
bit           cur_hold          = 1'b0;
int           cur_acks          = 0;
logic [31:0]  cur_rdata         = '0;
int           cur_lower_delay   = 0;
bit           cur_reset_seen    = 1'b0;

bit           rq_write [$];
logic [11:0]  rq_addr [$];
logic [31:0]  rq_data [$];
int           rq_ticket [$];
bit           rq_hold [$];
int           rq_check [$];
logic [31:0]  rq_expect [$];
string        rq_name [$];
int           cur_check         = CHECK_NONE;
logic [31:0]  cur_expect        = '0;
string        cur_name          = "";
int           next_ticket       = 0;

bit           res_raised [int];
bit           res_acked [int];
bit           res_done [int];
bit           res_ok [int];
logic [31:0]  res_rdata [int];
real          res_t_request [int];
real          res_t_ack [int];
int           acks_total        = 0;

function automatic void complete_access(input bit ok);
    int wanted;
    wanted = cur_hold ? 2 : 1;
    if (ok && cur_acks != wanted) begin
        fail($sformatf("register access %0d (%s 0x%03h) saw %0d acknowledges, expected %0d",
                       cur_ticket, cur_write ? "write" : "read", cur_addr, cur_acks, wanted));
        ok = 1'b0;
    end
    if (ok && !cur_write && cur_check == CHECK_VALUE && cur_rdata !== cur_expect)
        fail($sformatf("%s (0x%03h) reads %h, expected %h", cur_name, cur_addr, cur_rdata, cur_expect));
    if (ok && !cur_write && cur_check == CHECK_COUNTER)
        check_counter(cur_name, cur_addr, cur_rdata, res_t_request[cur_ticket], res_t_ack[cur_ticket]);
    if (ok && cur_write && cur_addr[11:2] == ADDR_CONTROL[11:2])
        ctrl_model = int'(cur_data[3:0]);
    res_done[cur_ticket] = 1'b1;
    res_ok[cur_ticket]   = ok;
    reg_phase            = REG_IDLE;
    reg_phase_cycles     = 0;
endfunction

function automatic void reg_sample();
    bit unjudged;
    bit must_be_low;
    bit rising;
    bit timed_out;

    reg_edge = reg_edge + 1;

    // Reset pin
    if (!rst_reg_n && prev_rst_reg) begin
        reg_assert_edge = reg_edge;
        reset_phase_count[1][reg_phase] = reset_phase_count[1][reg_phase] + 1;
        if (reg_phase != REG_IDLE)
            cur_reset_seen = 1'b1;
    end
    if (rst_reg_n && !prev_rst_reg)
        reg_release_edge = reg_edge;
    prev_rst_reg = rst_reg_n;

    unjudged    = !rst_reg_n && reg_edge < reg_assert_edge + RESET_LAG;
    must_be_low = (!rst_reg_n && reg_edge >= reg_assert_edge + RESET_LAG) ||
                  (rst_reg_n && reg_edge == reg_release_edge);

    if (must_be_low && reg_ack !== 1'b0)
        fail($sformatf("reg_ack is %b during the register reset (edge %0d)", reg_ack, reg_edge));
    if (!unjudged && !must_be_low && $isunknown(reg_ack))
        fail("reg_ack unknown after reset");

    rising = reg_ack === 1'b1 && !prev_ack;
    if (!must_be_low)
        prev_ack = reg_ack === 1'b1;
    else
        prev_ack = 1'b0;

    if (reg_phase != REG_IDLE)
        reg_phase_cycles = reg_phase_cycles + 1;

    // Acknowledge
    if (rising && !must_be_low) begin
        acks_total = acks_total + 1;
        if (reg_phase == REG_WAIT_ACK || (reg_phase == REG_ACKED && cur_hold && cur_acks == 1 && cur_reset_seen)) begin
            cur_acks  = cur_acks + 1;
            cur_rdata = reg_rdata;
            res_acked[cur_ticket]  = 1'b1;
            res_rdata[cur_ticket]  = reg_rdata;
            res_t_ack[cur_ticket]  = $realtime;
            if (!rst_core_n && res_t_request[cur_ticket] >= core_fall_time)
                fail($sformatf("register access 0x%03h raised during the core reset was acknowledged before it ended",
                               cur_addr));
            reg_phase        = REG_ACKED;
            reg_phase_cycles = 0;
            cur_lower_delay  = timing_below(4);
        end else if (!unjudged) begin
            fail($sformatf("reg_ack rose with no request pending (edge %0d)", reg_edge));
        end
    end

    // Held acknowledge and read data
    if (reg_phase == REG_ACKED && !rising && !cur_hold && !cur_reset_seen && !must_be_low && !unjudged &&
        reg_ack !== 1'b1)
        fail("reg_ack fell while reg_req was high");
    if ((reg_phase == REG_ACKED || reg_phase == REG_WAIT_LOW) && !rising && !cur_write && !cur_hold &&
        reg_ack === 1'b1 && reg_rdata !== cur_rdata)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", cur_rdata, reg_rdata));

    // Completion
    timed_out = reg_phase != REG_IDLE && reg_phase_cycles > REG_TIMEOUT;
    if (timed_out)
        fail($sformatf("register access %0d (%s 0x%03h) timed out in handshake phase %0d",
                       cur_ticket, cur_write ? "write" : "read", cur_addr, reg_phase));
    if (timed_out || (reg_phase == REG_WAIT_LOW && reg_ack !== 1'b1))
        complete_access(!timed_out);
endfunction

function automatic void reg_drive();
    // Reset pin
    if (reg_reset_request > 0) begin
        reg_reset_until   = reg_edge + reg_reset_request;
        reg_reset_request = 0;
    end
    rst_reg_n = !(reg_edge + 1 <= reg_reset_until);

    // Handshake
    case (reg_phase)
        REG_IDLE: begin
            if (rq_ticket.size() > 0 && rst_reg_n && !prev_ack) begin
                cur_write  = rq_write.pop_front();
                cur_addr   = rq_addr.pop_front();
                cur_data   = rq_data.pop_front();
                cur_ticket = rq_ticket.pop_front();
                cur_hold   = rq_hold.pop_front();
                cur_check  = rq_check.pop_front();
                cur_expect = rq_expect.pop_front();
                cur_name   = rq_name.pop_front();
                cur_acks   = 0;
                cur_reset_seen = 1'b0;
                res_raised[cur_ticket]    = 1'b1;
                res_t_request[cur_ticket] = $realtime;
                reg_phase        = REG_WAIT_ACK;
                reg_phase_cycles = 0;
            end
        end
        REG_ACKED: begin
            // The host holds reg_req a few cycles after the acknowledge, and lowers
            // it at once when a register reset starts, as the port requires.
            if (!cur_hold || cur_acks >= 2) begin
                if (cur_lower_delay > 0 && rst_reg_n) begin
                    cur_lower_delay = cur_lower_delay - 1;
                end else begin
                    reg_phase        = REG_WAIT_LOW;
                    reg_phase_cycles = 0;
                end
            end
        end
        default: ;
    endcase

    if (reg_phase == REG_WAIT_ACK || reg_phase == REG_ACKED) begin
        reg_req   = 1'b1;
        reg_write = cur_write;
        reg_addr  = cur_addr;
        reg_wdata = cur_data;
    end else begin
        reg_req   = 1'b0;
        reg_write = timing_random() & 1;
        reg_addr  = 12'(timing_random());
        reg_wdata = timing_random();
    end
endfunction

task automatic run_reg_clock();
    #(REG_PHASE_NS);
    forever begin
        #(REG_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
        reg_sample();
        #(SAMPLE_LEAD_NS);
        clk_reg = 1'b1;
        #(DRIVE_LAG_NS);
        reg_drive();
        #(REG_PERIOD_NS / 2.0 - DRIVE_LAG_NS);
        clk_reg = 1'b0;
    end
endtask

// ============================================================================
// Sequences
// ============================================================================

// Tasks live in a class because the simulator copies a module task into every
// caller, and class methods are called instead. This keeps the build small.
class Steps;

    // =========================================================================
    // Register access tasks
    // =========================================================================

    static task reg_request(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit hold, input int check, input logic [31:0] value, input string name,
                            output int ticket);
        ticket = next_ticket;
        next_ticket = next_ticket + 1;
        res_raised[ticket] = 1'b0;
        res_acked[ticket]  = 1'b0;
        res_done[ticket]   = 1'b0;
        res_ok[ticket]     = 1'b0;
        rq_write.push_back(write);
        rq_addr.push_back(address);
        rq_data.push_back(data);
        rq_ticket.push_back(ticket);
        rq_hold.push_back(hold);
        rq_check.push_back(check);
        rq_expect.push_back(value);
        rq_name.push_back(name);
    endtask

    static task reg_issue(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input bit hold, output int ticket);
        reg_request(write, address, data, hold, CHECK_NONE, '0, "", ticket);
    endtask

    static task reg_wait(input int ticket);
        while (!res_done[ticket])
            @(posedge clk_reg);
    endtask

    static task reg_wait_raised(input int ticket);
        while (!res_raised[ticket] && !res_done[ticket])
            @(posedge clk_core);
    endtask

    static task reg_read(input logic [11:0] address, output logic [31:0] data, output real t_request,
                         output real t_ack, output bit ok);
        int ticket;
        reg_issue(1'b0, address, '0, 1'b0, ticket);
        reg_wait(ticket);
        ok        = res_ok[ticket];
        data      = ok ? res_rdata[ticket] : '0;
        t_request = ok ? res_t_request[ticket] : 0.0;
        t_ack     = ok ? res_t_ack[ticket] : 0.0;
    endtask

    static task reg_write_value(input logic [11:0] address, input logic [31:0] data);
        int ticket;
        reg_issue(1'b1, address, data, 1'b0, ticket);
        reg_wait(ticket);
    endtask

    static task reg_expect(input logic [11:0] address, input logic [31:0] value, input string name);
        int ticket;
        reg_request(1'b0, address, '0, 1'b0, CHECK_VALUE, value, name, ticket);
        reg_wait(ticket);
    endtask

    // A counter read may see the state before or after any frame that ends while it is in flight
    static task check_counters();
        int ticket;
        reg_request(1'b0, ADDR_FRAMES,   '0, 1'b0, CHECK_COUNTER, '0, "FRAMES",   ticket);
        reg_request(1'b0, ADDR_BODIES,   '0, 1'b0, CHECK_COUNTER, '0, "BODIES",   ticket);
        reg_request(1'b0, ADDR_PAIRS,    '0, 1'b0, CHECK_COUNTER, '0, "PAIRS",    ticket);
        reg_request(1'b0, ADDR_DROPPED,  '0, 1'b0, CHECK_COUNTER, '0, "DROPPED",  ticket);
        reg_request(1'b0, ADDR_OVERSIZE, '0, 1'b0, CHECK_COUNTER, '0, "OVERSIZE", ticket);
        reg_request(1'b0, ADDR_CYCLES,   '0, 1'b0, CHECK_COUNTER, '0, "CYCLES",   ticket);
        reg_wait(ticket);
    endtask

    // Counters follow the model, which a core reset clears. STATUS may show the
    // ingest of a frame sent right after the reset.
    static task check_reset_values();
        logic [31:0] data;
        real         t_request;
        real         t_ack;
        bit          ok;
        reg_read(ADDR_STATUS, data, t_request, t_ack, ok);
        if (ok && data != 32'h0 && !((frame_open || body_queue.size() > 0) && data == 32'h9))
            fail($sformatf("STATUS reads %h after a reset", data));
        reg_expect(ADDR_ID,      ID_VALUE,           "ID");
        reg_expect(ADDR_CONTROL, 32'(CONTROL_RESET), "CONTROL");
        reg_expect(ADDR_SCRATCH, 32'h0,              "SCRATCH");
        check_counters();
    endtask

    // =========================================================================
    // Sequencing tasks
    // =========================================================================

    static task wait_core(input int cycles);
        repeat (cycles)
            @(posedge clk_core);
    endtask

    static task wait_reg(input int cycles);
        repeat (cycles)
            @(posedge clk_reg);
    endtask

    static task wait_summaries(input int target);
        int waited;
        waited = 0;
        while (summary_total < target) begin
            @(posedge clk_core);
            waited = waited + 1;
            if (waited > FRAME_TIMEOUT)
                fatal($sformatf("no summary beat for frame %0d within %0d cycles", target - 1, FRAME_TIMEOUT));
        end
    endtask

    static task wait_bodies(input int count);
        int waited;
        waited = 0;
        while (!(frame_open && rx_count >= count)) begin
            @(posedge clk_core);
            waited = waited + 1;
            if (waited > FRAME_TIMEOUT)
                fatal($sformatf("frame did not reach %0d bodies", count));
        end
    endtask

    static task wait_frame_closed();
        int waited;
        waited = 0;
        while (!frame_closed) begin
            @(posedge clk_core);
            waited = waited + 1;
            if (waited > FRAME_TIMEOUT)
                fatal("frame's last body not accepted");
        end
    endtask

    static task wait_pair_valid();
        int waited;
        waited = 0;
        while (!pair_valid) begin
            @(posedge clk_core);
            waited = waited + 1;
            if (waited > FRAME_TIMEOUT)
                fatal("pair_valid never rose");
        end
    endtask

    static task wait_access_idle();
        while (rq_ticket.size() > 0 || reg_phase != REG_IDLE)
            @(posedge clk_reg);
    endtask

    // Send the scene as one frame, wait for its summary and check the counters
    static task run_frame();
        int target;
        target = summary_total + 1;
        send_scene();
        wait_summaries(target);
        check_counters();
    endtask

    static task set_cell_shift(input int shift);
        reg_write_value(ADDR_CONTROL, 32'(shift));
        reg_expect(ADDR_CONTROL, 32'(shift), "CONTROL");
    endtask

    // Start a core reset of the given length at the next edge and wait for it to end
    static task core_reset(input int length);
        core_reset_request = length;
        @(posedge clk_core);
        while (!rst_core_n || core_reset_request > 0)
            @(posedge clk_core);
    endtask

    static task reg_reset(input int length);
        reg_reset_request = length;
        @(posedge clk_reg);
        while (!rst_reg_n || reg_reset_request > 0)
            @(posedge clk_reg);
    endtask

    static task both_resets(input int core_length, input int reg_length);
        core_reset_request = core_length;
        reg_reset_request  = reg_length;
        @(posedge clk_reg);
        while (!rst_core_n || !rst_reg_n || core_reset_request > 0 || reg_reset_request > 0)
            @(posedge clk_core);
    endtask

    static task wait_startup();
        while (!rst_core_n || !rst_reg_n)
            @(posedge clk_core);
        wait_core(READY_SETTLE);
    endtask

    // =========================================================================
    // Test: workload
    // =========================================================================

    static function void check_datasheet_frame();
        int distance;
        if (seed != FRAME_DATASHEET_SEED) begin
            $display("frame time not held to the datasheet figure, which is that of seed %0d", FRAME_DATASHEET_SEED);
            return;
        end

        distance = longest_frame - FRAME_DATASHEET_CYCLES;
        if (distance < 0)
            distance = -distance;
        $display("frame time %0d cycles, datasheet %0d cycles, tolerance %0d%%", longest_frame,
                 FRAME_DATASHEET_CYCLES, FRAME_TOLERANCE_PERCENT);
        if (100 * distance > FRAME_TOLERANCE_PERCENT * FRAME_DATASHEET_CYCLES)
            fail($sformatf("the workload frame took %0d cycles, more than %0d%% from the datasheet's %0d",
                           longest_frame, FRAME_TOLERANCE_PERCENT, FRAME_DATASHEET_CYCLES));
    endfunction

    static task test_workload();
        int first;
        wait_startup();
        pair_ready_mode  = READY_ALWAYS;
        body_gap_percent = 0;
        first = summary_total;

        scene_workload(MAX_BODIES);
        send_scene();
        scene_workload(MAX_BODIES);
        send_scene();

        wait_summaries(first + 1);
        check_counters();
        wait_summaries(first + 2);
        check_counters();

        $display("FIGURE frame_cycles %0d", longest_frame);
        if (longest_frame > FRAME_LIMIT)
            fail($sformatf("a 2,048-body workload frame took %0d cycles, over the limit of %0d", longest_frame,
                           FRAME_LIMIT));
        check_datasheet_frame();

        remote_candidates();

        // Split query groups, after the figure so that it covers the workload alone
        crowded_cells();
        run_frame();
        shell_cells();
        run_frame();

        // Core reset while every lane's query waits on a stalled pair stream
        pair_ready_mode = READY_LOW;
        crowded_cells();
        send_scene();
        wait_frame_closed();
        wait_pair_valid();
        wait_core(200);
        pair_ready_mode = READY_ALWAYS;
        reset_then_frame(CORE_RESET_MIN, 400);
    endtask

    // Home cells of five to eight bodies in every lane's range, each beside
    // one body in a half-shell cell off the home row that overlaps all of
    // them, between single bodies with empty neighbors. The directions
    // rotate, so a set's second group meets a neighbor range that the set's
    // earlier cell found empty.
    static task shell_cells();
        int shell [12][3];
        int rows [4] = '{2, 6, 10, 14};
        int home [3];
        int toward [3];
        int count;
        int k;
        int n;
        n = 0;
        for (int dz = 0; dz <= 1; dz++)
            for (int dy = -1; dy <= 1; dy++)
                for (int dx = -1; dx <= 1; dx++)
                    if (dz == 1 || dy == 1) begin
                        shell[n] = '{dx, dy, dz};
                        n = n + 1;
                    end

        k = 0;
        for (int cz = 1; cz <= 13; cz += 2) begin
            foreach (rows[r]) begin
                for (int cx = 1; cx <= 13; cx += 3) begin
                    home = '{cx, rows[r], cz};
                    if (cx % 2 == 0) begin
                        add_centered(4096 * home[0] + 2048, 4096 * home[1] + 2048, 4096 * home[2] + 2048,
                                     400, 400, 400, 15, 0);
                        continue;
                    end
                    count  = 5 + k % 4;
                    toward = shell[(k * 5) % 12];
                    for (int b = 0; b < count; b++)
                        add_centered(shell_center(home[0], toward[0], 40 * b),
                                     shell_center(home[1], toward[1], 40 * b),
                                     shell_center(home[2], toward[2], 40 * b), 800, 800, 800, 15, 0);
                    add_centered(4096 * (home[0] + toward[0]) + shell_across(toward[0]),
                                 4096 * (home[1] + toward[1]) + shell_across(toward[1]),
                                 4096 * (home[2] + toward[2]) + shell_across(toward[2]), 1600, 1600, 1600, 15, 0);
                    k = k + 1;
                end
            end
        end
    endtask

    // One body at the end of lane 0's range, beside ten static bodies in the
    // next cell in x that all overlap it and lie in lane 1's range. Isolated
    // bodies fill the rest of the frame, so lane 0 alone fetches.
    //
    // The lane holds ten fetches in flight and is granted one a cycle, and
    // each returns after the fixed nine cycles, so the ten pairs must leave on
    // ten consecutive cycles. A lane short of a tag holds the tenth fetch
    // until a candidate has been tested, which shows as a gap.
    static task remote_candidates();
        int spread;
        for (int k = 0; k < FAR_LOW_FILL; k++)
            add_centered(4096 * (2 * (k % 8)) + 2048, 4096 * (2 * (k / 8)) + 2048, 2048, 400, 400, 400, 15, 0);
        add_box(34000, 33000, 33000, 38000, 36000, 36000, 15, 0);
        for (int k = 0; k < FETCH_TAGS; k++)
            add_box(36900 + 10 * k, 33000, 33000, 40000, 36000, 36000, 15, 1);
        for (int k = 0; k < FAR_HIGH_FILL; k++)
            add_centered(4096 * (2 * (k % 8)) + 2048, 4096 * (2 * (k / 8)) + 2048, 4096 * 12 + 2048,
                         400, 400, 400, 15, 0);
        run_frame();

        if (last_pair_edges.size() != FETCH_TAGS) begin
            fail($sformatf("ten remote candidates gave %0d pairs", last_pair_edges.size()));
            return;
        end
        spread = last_pair_edges[FETCH_TAGS - 1] - last_pair_edges[0] + 1;
        $display("ten remote candidates: pairs over %0d cycles", spread);
        if (spread > FETCH_TAGS)
            fail($sformatf("ten remote candidates of one group gave pairs over %0d cycles, not %0d", spread,
                           FETCH_TAGS));
    endtask

    // Home body center on one axis, near the face toward the neighbor
    static function int shell_center(input int home_cell, input int toward, input int spread);
        if (toward > 0)
            return 4096 * home_cell + 3796 - spread;
        if (toward < 0)
            return 4096 * home_cell + 300 + spread;
        return 4096 * home_cell + 1908 + spread;
    endfunction

    // Neighbor body center on one axis, in its own cell next to the shared face
    static function int shell_across(input int toward);
        if (toward > 0)
            return 300;
        if (toward < 0)
            return 3796;
        return 2048;
    endfunction

    // Home cells of 5 to 17 bodies, each beside one to three bodies in the
    // next cell in x that overlap all of them. Every group size appears, and
    // every body of the home cell has pairs outside it.
    static task crowded_cells();
        int count;
        int home [3];
        for (int k = 0; k < 32; k++) begin
            home  = '{1 + 4 * (k % 4), 1 + 3 * ((k / 4) % 5), 2 + 6 * (k / 20)};
            count = 5 + (5 * k) % 13;
            scene_cluster(count, 4096 * home[0] + 3500, 4096 * home[1] + 1800, 4096 * home[2] + 1800, 250,
                          1100, 1300, 0, 100);
            for (int b = 0; b <= k % 3; b++)
                add_centered(4096 * (home[0] + 1) + 250 + 40 * b, 4096 * home[1] + 1925, 4096 * home[2] + 1925,
                             800, 2400, 2400, 15, 0);
        end
    endtask

    // =========================================================================
    // Test: stalls
    // =========================================================================

    static task test_stalls();
        wait_startup();
        body_gap_percent = 30;

        // Dense world of 8 cells a side, pair_ready low half the time
        pair_ready_mode    = READY_RANDOM;
        pair_ready_percent = 50;
        scene_uniform(1500, 0, 32768, 4096, 5, 85);
        run_frame();

        // Dropped bodies, pair_ready mostly low
        pair_ready_percent = 15;
        scene_uniform(MAX_BODIES + 40, 0, 32768, 3000, 5, 85);
        run_frame();

        // Bursts of readiness
        pair_ready_mode  = READY_BURSTS;
        burst_low_min    = 5;
        burst_low_max    = 120;
        burst_high_min   = 1;
        burst_high_max   = 40;
        body_gap_percent = 60;
        scene_uniform(333, 8192, 16384, 4096, 10, 70);
        run_frame();

        body_gap_percent   = 10;
        pair_ready_mode    = READY_RANDOM;
        pair_ready_percent = 80;
        scene_uniform(64, 20000, 6000, 4096, 10, 70);
        run_frame();

        body_gap_percent   = 50;
        pair_ready_percent = 30;
        scene_uniform(700, 0, 65536, 4096, 5, 90);
        run_frame();
    endtask

    // =========================================================================
    // Test: frame sizes
    // =========================================================================

    static task test_sizes();
        int sizes [4] = '{1, 2, 5, 13};
        wait_startup();
        pair_ready_mode = READY_ALWAYS;

        // A full frame fills the cell table
        scene_workload(MAX_BODIES);
        run_frame();

        // Short frames in cells the full frame used
        foreach (sizes[k]) begin
            scene_cluster(sizes[k], 30000, 30000, 30000, 3000, 200, 2500, 10, 80);
            run_frame();
        end

        scene_workload(1000);
        run_frame();

        scene_workload(MAX_BODIES);
        run_frame();

        scene_workload(MAX_BODIES + 1);
        run_frame();

        scene_cluster(1, 100, 100, 100, 1000, 0, 100, 0, 100);
        run_frame();
    endtask

    // =========================================================================
    // Test: dense and corner scenes
    // =========================================================================

    static task test_corners();
        int base;
        int row;
        int n;
        int home [3];
        int step [3];
        int face;
        int low_a [3];
        int high_a [3];
        int low_b [3];
        int high_b [3];
        int mask_a [8]   = '{15, 1, 3, 0, 8, 5, 15, 2};
        int mask_b [8]   = '{15, 2, 6, 15, 8, 10, 1, 2};
        bit static_a [8] = '{0, 0, 0, 0, 1, 1, 0, 1};
        bit static_b [8] = '{0, 0, 0, 0, 1, 0, 1, 0};
        wait_startup();
        pair_ready_mode = READY_ALWAYS;

        // One crowded cell, groups split
        scene_cluster(72, 5 * 4096 + 600, 6 * 4096 + 600, 7 * 4096 + 600, 2900, 0, 1200, 10, 90);
        scene_cluster(20, 4 * 4096, 5 * 4096, 6 * 4096, 3 * 4096, 200, 3000, 10, 90);
        run_frame();

        // Oversize boxes: the pair set still follows the neighbor rule
        add_box(8192, 8192, 8192, 24000, 8500, 8500, 15, 0);
        add_box(23000, 8200, 8200, 23100, 8300, 8300, 15, 0);
        add_box(17000, 8200, 8200, 17100, 8300, 8300, 15, 0);
        add_box(40000, 40000, 40000, 44096, 40100, 40100, 15, 0);
        add_box(44000, 40050, 40050, 48097, 40090, 40090, 15, 0);
        add_box(50000, 50000, 50000, 50100, 50100, 58000, 15, 0);
        add_box(50050, 50050, 53000, 50150, 50150, 53100, 15, 0);
        scene_cluster(40, 20000, 20000, 20000, 12000, 1000, 12000, 10, 90);
        run_frame();

        // Masks, static bodies, touching boxes and world faces
        for (int k = 0; k < 8; k++) begin
            base = 4096 * (2 + (k % 4) * 3) + 1000;
            row  = 8192 * (k / 4);
            add_box(base, row + 3000, 3000, base + 500, row + 3500, 3500, mask_a[k], static_a[k]);
            add_box(base + 100, row + 3100, 3100, base + 600, row + 3600, 3600, mask_b[k], static_b[k]);
        end
        add_box(45000, 45000, 45000, 46000, 45500, 45500, 15, 0);
        add_box(46000, 45000, 45000, 46500, 45500, 45500, 15, 0);
        add_box(46001, 45000, 45000, 46500, 45500, 45500, 15, 0);
        add_box(45500, 45500, 45200, 45600, 45900, 45300, 15, 0);
        add_box(45400, 45501, 45200, 45450, 45900, 45300, 15, 0);
        add_box(52000, 52000, 52000, 52000, 52000, 52000, 15, 0);
        add_box(52000, 52000, 52000, 52000, 52000, 52000, 15, 0);
        add_box(52000, 52000, 52000, 52000, 52000, 52000, 4, 1);
        add_box(65400, 20000, 20000, 65535, 20100, 20100, 15, 0);
        add_box(0, 20000, 20000, 100, 20100, 20100, 15, 0);
        add_box(30000, 0, 65500, 30100, 60, 65535, 15, 0);
        add_box(30000, 65500, 0, 30100, 65535, 60, 15, 0);
        scene_cluster(150, 36864, 36864, 36864, 8192, 100, 3000, 40, 20);
        run_frame();

        // One isolated pair in each neighbor direction, at each cell slot of a cell-table word
        for (int slot = 0; slot < 4; slot++) begin
            n = 0;
            for (int dz = -1; dz <= 1; dz++) begin
                for (int dy = -1; dy <= 1; dy++) begin
                    for (int dx = -1; dx <= 1; dx++) begin
                        if (dx == 0 && dy == 0 && dz == 0)
                            continue;
                        home = '{4 * (1 + n % 2) + slot, 2 + 3 * ((n / 2) % 4), 2 + 3 * (n / 8)};
                        step = '{dx, dy, dz};
                        for (int axis = 0; axis < 3; axis++) begin
                            base = 4096 * home[axis];
                            face = (step[axis] > 0) ? base + 4096 : base;
                            if (step[axis] == 0) begin
                                low_a[axis]  = base + 1948;
                                high_a[axis] = base + 2148;
                                low_b[axis]  = base + 1948;
                                high_b[axis] = base + 2148;
                            end else if (step[axis] > 0) begin
                                low_a[axis]  = face - 300;
                                high_a[axis] = face + 10;
                                low_b[axis]  = face - 10;
                                high_b[axis] = face + 300;
                            end else begin
                                low_a[axis]  = face - 10;
                                high_a[axis] = face + 300;
                                low_b[axis]  = face - 300;
                                high_b[axis] = face + 10;
                            end
                        end
                        add_box(low_a[0], low_a[1], low_a[2], high_a[0], high_a[1], high_a[2], 15, 0);
                        add_box(low_b[0], low_b[1], low_b[2], high_b[0], high_b[1], high_b[2], 15, 0);
                        n = n + 1;
                    end
                end
            end
        end
        run_frame();

        // Home cells of 1 to 20 bodies, across the query group size
        for (int count = 1; count <= 20; count++)
            scene_cluster(count, 4096 * (1 + 3 * (count % 5)) + 1900, 4096 * (1 + 3 * (count / 5)) + 1900,
                          4096 * 13 + 1900, 300, 400, 800, 0, 100);
        run_frame();

        // Crowded block with oversize boxes, so many overlaps fall outside the neighbor cells
        scene_cluster(400, 5 * 4096, 5 * 4096, 5 * 4096, 5 * 4096, 0, 6500, 10, 60);
        run_frame();

        // Keys wrap at cell 15 inside a world of 64 cells a side
        set_cell_shift(10);
        for (int boundary = 1; boundary < 4; boundary++) begin
            scene_cluster(8, 16384 * boundary - 300, 20000 + 3000 * boundary, 9000, 600, 100, 900, 5, 90);
            scene_cluster(8, 7000 + 3000 * boundary, 16384 * boundary - 300, 30000, 600, 100, 900, 5, 90);
            scene_cluster(8, 41000, 9000 + 5000 * boundary, 16384 * boundary - 300, 600, 100, 900, 5, 90);
        end
        scene_cluster(8, 0, 0, 0, 400, 100, 900, 0, 100);
        scene_cluster(8, 65200, 65200, 65200, 335, 100, 300, 0, 100);
        scene_uniform(300, 0, 65536, 1024, 5, 90);
        run_frame();
        set_cell_shift(CONTROL_RESET);

        // Dense cluster while pair_ready stalls for long stretches
        pair_ready_mode = READY_BURSTS;
        burst_low_min   = 200;
        burst_low_max   = 700;
        burst_high_min  = 10;
        burst_high_max  = 120;
        scene_cluster(45, 8 * 4096 - 2048, 8 * 4096 - 2048, 8 * 4096 - 2048, 4096, 2500, 4096, 5, 100);
        run_frame();
        pair_ready_mode = READY_ALWAYS;
    endtask

    // =========================================================================
    // Test: register map and cell_shift in mid-ingest
    // =========================================================================

    static task test_registers();
        logic [31:0] data;
        real         t_request;
        real         t_ack;
        bit          ok;
        int          phase;
        int          last_phase;
        bit          phase_seen [8];
        int          target;
        logic [11:0] read_only [8] = '{ADDR_ID, ADDR_STATUS, ADDR_FRAMES, ADDR_BODIES, ADDR_PAIRS,
                                       ADDR_DROPPED, ADDR_OVERSIZE, ADDR_CYCLES};
        logic [11:0] unmapped [6]  = '{12'h028, 12'h02C, 12'h100, 12'h424, 12'h804, 12'hFFC};
        wait_startup();
        pair_ready_mode = READY_ALWAYS;

        // Reset values
        check_reset_values();
        foreach (unmapped[k])
            reg_expect(unmapped[k], 32'h0, "unmapped address");

        // Read and write
        reg_write_value(ADDR_CONTROL, 32'hFFFF_FFFF);
        reg_expect(ADDR_CONTROL, 32'h0000_000F, "CONTROL");
        reg_write_value(ADDR_CONTROL, 32'hA5A5_A5A7);
        reg_expect(ADDR_CONTROL, 32'h0000_0007, "CONTROL");
        foreach (read_only[k])
            reg_write_value(read_only[k], 32'hFFFF_FFFF);
        foreach (unmapped[k])
            reg_write_value(unmapped[k], 32'h1234_5678);
        reg_write_value(ADDR_SCRATCH, 32'hA5A5_A5A5);
        reg_expect(ADDR_SCRATCH, 32'hA5A5_A5A5, "SCRATCH");
        reg_write_value(ADDR_SCRATCH, 32'h5A5A_5A5A);
        reg_expect(ADDR_SCRATCH, 32'h5A5A_5A5A, "SCRATCH");
        reg_write_value(ADDR_SCRATCH | 12'h3, 32'hFFFF_FFFF);
        reg_expect(ADDR_SCRATCH | 12'h2, 32'hFFFF_FFFF, "SCRATCH with low address bits set");
        reg_expect(ADDR_ID | 12'h1, ID_VALUE, "ID with low address bits set");
        reg_write_value(ADDR_SCRATCH, 32'h0);
        reg_expect(ADDR_SCRATCH, 32'h0, "SCRATCH");
        reg_write_value(ADDR_SCRATCH, 32'hC001_D00D);
        reg_expect(ADDR_ID,       ID_VALUE,    "ID after writes");
        reg_expect(ADDR_STATUS,   32'h0,       "STATUS after writes");
        reg_expect(ADDR_FRAMES,   32'h0,       "FRAMES after writes");
        reg_expect(ADDR_BODIES,   32'h0,       "BODIES after writes");
        reg_expect(ADDR_PAIRS,    32'h0,       "PAIRS after writes");
        reg_expect(ADDR_DROPPED,  32'h0,       "DROPPED after writes");
        reg_expect(ADDR_OVERSIZE, 32'h0,       "OVERSIZE after writes");
        reg_expect(ADDR_CYCLES,   32'h0,       "CYCLES after writes");
        foreach (unmapped[k])
            reg_expect(unmapped[k], 32'h0, "unmapped address after writes");

        // Two identical boxes at 0 and 1,000 and a pair of neighbors at shift 7 only
        target = summary_total + 1;
        add_box(1000, 1000, 1000, 1030, 1030, 1030, 15, 0);
        add_centered(1015, 1015, 1015, 160, 160, 160, 15, 0);
        scene_uniform(998, 0, 65536, 128, 5, 90);
        add_box(1000, 1000, 1000, 1030, 1030, 1030, 15, 0);
        add_centered(1120, 1015, 1015, 160, 160, 160, 15, 0);
        scene_uniform(200, 0, 65536, 128, 5, 90);
        send_scene();
        wait_bodies(500);
        reg_write_value(ADDR_CONTROL, 32'h6);
        if (frame_closed)
            fail("bench: the CONTROL write finished after ingest");
        wait_summaries(target);
        check_counters();
        reg_expect(ADDR_CONTROL, 32'h6, "CONTROL");

        // The next frame takes the new value and STATUS follows the phases
        target = summary_total + 1;
        add_centered(1015, 1015, 1015, 160, 160, 160, 15, 0);
        add_centered(1120, 1015, 1015, 160, 160, 160, 15, 0);
        scene_uniform(1200, 0, 65536, 64, 5, 90);
        send_scene();
        wait_bodies(8);
        last_phase = 1;
        foreach (phase_seen[k])
            phase_seen[k] = 1'b0;
        while (summary_total < target) begin
            reg_read(ADDR_STATUS, data, t_request, t_ack, ok);
            if (!ok)
                break;
            phase = int'(data[2:0]);
            if (summary_total >= target && data == 32'h0)
                break;
            if (data[31:4] != 0 || !data[3] || phase < 1 || phase > 5)
                fail($sformatf("STATUS reads %h during a frame", data));
            else if (phase < last_phase)
                fail($sformatf("STATUS phase went back from %0d to %0d", last_phase, phase));
            else begin
                phase_seen[phase] = 1'b1;
                last_phase = phase;
            end
        end
        for (int p = 1; p <= 4; p++)
            if (!phase_seen[p])
                fail($sformatf("STATUS never showed phase %0d during a frame of 1,202 bodies", p));
        wait_summaries(target);
        wait_core(20);
        reg_expect(ADDR_STATUS, 32'h0, "STATUS when idle");
        check_counters();
        reg_expect(ADDR_SCRATCH, 32'hC001_D00D, "SCRATCH after frames");

        control_at_first_body();

        set_cell_shift(CONTROL_RESET);
        scene_workload(300);
        run_frame();
    endtask

    // The cycle in which a CONTROL write lands in the core is not seen at the
    // ports, but it lies after the first core edge that can see the request
    // and before the acknowledge. One frame is sent for each core cycle of
    // that window, its first body placed in that cycle, so one frame opens in
    // the cycle of the write. Each frame must take one value for all its
    // bodies, the old one up to some cycle and the new one from the next.
    static task control_at_first_body();
        int  ticket;
        int  target;
        int  request_edge;
        int  switch_offset;
        int  ack_offset;
        bit  taken_new;
        bit  after_ack;
        bit  switched;
        real period;
        real request_time;
        real sample_time;

        period        = core_high_ns + core_low_ns;
        switch_offset = 0;
        ack_offset    = 0;
        after_ack     = 1'b0;
        switched      = 1'b0;
        for (int offset = -2; !after_ack; offset++) begin
            set_cell_shift(7);
            body_release_edge = 32'h7FFF_FFFF;

            // Bodies 0 and 1, and 6 and 7, pair at shift 7 and are not
            // neighbors at shift 6. Bodies 0 and 6 are oversize at shift 6 only.
            target = summary_total + 1;
            add_centered(1015, 1015, 1015, 100, 100, 100, 15, 0);
            add_centered(1120, 1015, 1015, 160, 160, 160, 15, 0);
            for (int b = 0; b < 4; b++)
                add_centered(30000 + 3000 * b, 40000, 20000, 50, 50, 50, 15, 0);
            add_centered(5015, 1015, 1015, 100, 100, 100, 15, 0);
            add_centered(5120, 1015, 1015, 160, 160, 160, 15, 0);
            send_scene();

            // The front end samples the request at the register edge after
            // it rises, and the core can see it from the next core edge.
            // shift_either is set and cleared within each step. When it was
            // set once before the loop and cleared after it, the simulator
            // dropped the first store, since the task reads it nowhere between.
            shift_either = 1'b1;
            reg_issue(1'b1, ADDR_CONTROL, 32'h6, 1'b0, ticket);
            reg_wait_raised(ticket);
            sample_time  = res_t_request[ticket] - DRIVE_LAG_NS + REG_PERIOD_NS;
            request_edge = core_edge + int'($floor((sample_time - core_edge_time) / period)) + 1;
            request_time = core_edge_time + period * (request_edge - core_edge);
            body_release_edge = request_edge + offset;
            if (body_release_edge <= core_edge)
                fatal("bench: the first body's cycle has passed");

            wait_summaries(target);
            reg_wait(ticket);
            shift_either      = 1'b0;
            body_release_edge = 0;
            if (frame_first_edge != request_edge + offset)
                fail($sformatf("bench: first body at offset %0d, placed at %0d", frame_first_edge - request_edge,
                               offset));

            if (!res_acked[ticket])
                fatal("bench: the CONTROL write of the sweep was not acknowledged");
            taken_new  = (last_frame_shift == 6);
            after_ack  = res_t_ack[ticket] < request_time + period * offset;
            ack_offset = int'($ceil((res_t_ack[ticket] - request_time) / period));
            if (offset <= 0 && taken_new)
                fail($sformatf("frame at offset %0d, by the first core edge that sees the request, takes the new value",
                               offset));
            if (after_ack && !taken_new)
                fail($sformatf("frame at offset %0d, after the CONTROL write was acknowledged, takes the old value",
                               offset));
            if (switched && !taken_new)
                fail($sformatf("frame at offset %0d takes the old value, but the frame at offset %0d took the new one",
                               offset, switch_offset));
            if (!switched && taken_new) begin
                switched      = 1'b1;
                switch_offset = offset;
            end
        end

        if (!switched)
            fail("no frame of the sweep took the new cell_shift");
        $display("CONTROL write at the first body: new cell_shift from offset %0d, acknowledge seen at offset %0d",
                 switch_offset, ack_offset);
        check_counters();
    endtask

    // =========================================================================
    // Test: core reset in mid-traffic
    // =========================================================================

    // Poll STATUS until the frame reaches a phase, false if the frame ends first
    static task wait_phase(input int phase, output bit reached);
        logic [31:0] data;
        real         t_request;
        real         t_ack;
        bit          ok;
        int          target;
        target  = summary_total + 1;
        reached = 1'b0;
        while (!reached && summary_total < target) begin
            reg_read(ADDR_STATUS, data, t_request, t_ack, ok);
            if (!ok)
                return;
            if (int'(data[2:0]) == phase)
                reached = 1'b1;
        end
    endtask

    // Reset, send a frame in the first cycle possible, check it and the registers
    static task reset_then_frame(input int core_length, input int count);
        int target;
        core_reset_request = core_length;
        wait_core(2);
        if (rst_core_n)
            fatal("bench: core reset did not start");
        target = summary_total + 1;
        scene_workload(count);
        send_scene();
        while (!rst_core_n)
            @(posedge clk_core);
        check_reset_values();
        wait_summaries(target);
        check_counters();
    endtask

    // Reset while the source, out of reset, offers a body at every edge. The
    // frame's first body is offered offset edges after rst_core_n is first
    // sampled low, so bodies meet the edges before and at the clearing of the
    // ingest logic, and the frame after the reset shows any that were kept.
    static task reset_under_bodies(input int offset);
        int first_edge;
        int taken;
        int wanted;
        body_release_edge = 32'h7FFF_FFFF;
        scene_workload(400);
        send_scene();
        first_edge          = core_edge + 4;
        body_release_edge   = first_edge;
        offer_through_reset = 1'b1;
        while (core_edge < first_edge - offset - 1)
            @(posedge clk_core);
        taken = reset_bodies;
        core_reset(CORE_RESET_MIN);
        body_release_edge = 0;
        if (core_assert_edge != first_edge - offset)
            fatal($sformatf("bench: core reset at offset %0d from the first body, planned %0d",
                            first_edge - core_assert_edge, offset));

        wanted = 0;
        for (int edge_index = 0; edge_index < RESET_LAG; edge_index++)
            if (edge_index >= offset)
                wanted = wanted | (1 << edge_index);
        if ((reset_offer_mask & wanted) != wanted)
            fail($sformatf("bench: bodies offered at the reset's edges 2 to 0 were %b, expected %b",
                           3'(reset_offer_mask), 3'(wanted)));

        scene_workload(200);
        run_frame();
        $display("core reset, first body at edge %0d of it: %0d bodies taken at its first two edges, %s %0d %s %0d %s",
                 offset, reset_bodies - taken, "body_ready low from edge", ready_low_first,
                 "after rst_core_n is sampled low through edge", ready_high_first - 1, "after it is sampled high");
    endtask

    static task test_core_reset();
        bit reached;
        int phases [3] = '{2, 3, 4};
        int offsets [7] = '{-200, -3, -2, -1, 0, 1, 2};
        wait_startup();
        pair_ready_mode = READY_ALWAYS;

        scene_workload(400);
        run_frame();

        // During ingest, with CONTROL and SCRATCH written
        set_cell_shift(11);
        reg_write_value(ADDR_SCRATCH, 32'h1357_9BDF);
        scene_workload(MAX_BODIES);
        send_scene();
        wait_bodies(700);
        reset_then_frame(CORE_RESET_START, 600);

        // During sort, gather and query
        foreach (phases[k]) begin
            scene_workload(1500);
            send_scene();
            wait_frame_closed();
            wait_phase(phases[k], reached);
            if (!reached)
                fail($sformatf("STATUS never showed phase %0d before the summary beat", phases[k]));
            reset_then_frame(CORE_RESET_START, 500);
        end

        // While pairs are stalled
        pair_ready_mode = READY_LOW;
        scene_cluster(120, 20000, 20000, 20000, 5000, 1500, 4000, 5, 100);
        send_scene();
        wait_frame_closed();
        wait_pair_valid();
        wait_core(50);
        if (!pair_valid)
            fail("pair_valid fell while pair_ready was low");
        pair_ready_mode = READY_RANDOM;
        pair_ready_percent = 60;
        reset_then_frame(CORE_RESET_START, 800);

        // While bodies are offered at every edge
        foreach (offsets[k])
            reset_under_bodies(offsets[k]);

        // Reset while idle
        reset_then_frame(CORE_RESET_MIN, 200);
    endtask

    // =========================================================================
    // Test: core reset in each cycle of a register handshake
    // =========================================================================

    // Run one access with a core reset starting offset core cycles after the request
    // rises, or before it for a negative offset. Report whether the request rose
    // during the reset and whether it was acknowledged before the reset.
    static task access_across_core_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                         input int offset, input int length, output logic [31:0] rdata,
                                         output bit in_reset, output bit acked_first);
        int ticket;
        if (offset < 0) begin
            core_reset_request = length;
            wait_core(-offset);
            reg_issue(write, address, data, 1'b0, ticket);
            reg_wait_raised(ticket);
        end else begin
            reg_issue(write, address, data, 1'b0, ticket);
            reg_wait_raised(ticket);
            wait_core(offset);
            core_reset_request = length;
        end
        wait_core(2);
        reg_wait(ticket);
        while (!rst_core_n)
            @(posedge clk_core);
        rdata  = res_rdata[ticket];
        in_reset    = res_t_request[ticket] >= core_fall_time;
        acked_first = res_acked[ticket] && res_t_ack[ticket] < core_fall_time;
        if (!res_ok[ticket])
            fail($sformatf("access to 0x%03h with a core reset at offset %0d did not complete", address, offset));
    endtask

    static task test_core_reset_access();
        logic [31:0] value;
        logic [31:0] data;
        real         t_request;
        real         t_ack;
        bit          ok;
        bit          in_reset;
        bit          acked_first;
        int          acks_before;
        int          outcome [3];
        wait_startup();
        pair_ready_mode = READY_ALWAYS;
        outcome = '{0, 0, 0};

        for (int offset = -4; offset <= 44; offset++) begin
            // Write across the reset
            value = 32'hC0DE_0000 | 32'(offset & 16'hFFFF);
            reg_write_value(ADDR_SCRATCH, 32'h1111_1111);
            access_across_core_reset(1'b1, ADDR_SCRATCH, value, offset, CORE_RESET_MIN, data, in_reset, acked_first);
            outcome[in_reset ? 0 : acked_first ? 1 : 2] = outcome[in_reset ? 0 : acked_first ? 1 : 2] + 1;
            reg_read(ADDR_SCRATCH, data, t_request, t_ack, ok);
            if (in_reset && data !== value)
                fail($sformatf("offset %0d: write raised during the core reset reads back %h, expected %h",
                               offset, data, value));
            else if (acked_first && data !== 32'h0)
                fail($sformatf("offset %0d: write acknowledged before the core reset reads back %h, expected 0",
                               offset, data));
            else if (data !== value && data !== 32'h0)
                fail($sformatf("offset %0d: write across the core reset reads back %h, expected %h or 0",
                               offset, data, value));

            // Read across the reset
            reg_write_value(ADDR_CONTROL, 32'h7);
            access_across_core_reset(1'b0, ADDR_CONTROL, 32'h0, offset, CORE_RESET_MIN, data, in_reset, acked_first);
            if (in_reset && data !== 32'(CONTROL_RESET))
                fail($sformatf("offset %0d: CONTROL read raised during the core reset returns %h", offset, data));
            else if (acked_first && data !== 32'h7)
                fail($sformatf("offset %0d: CONTROL read acknowledged before the core reset returns %h", offset, data));
            else if (data !== 32'h7 && data !== 32'(CONTROL_RESET))
                fail($sformatf("offset %0d: CONTROL read across the core reset returns %h", offset, data));

            access_across_core_reset(1'b0, ADDR_ID, 32'h0, offset, CORE_RESET_MIN, data, in_reset, acked_first);
            if (data !== ID_VALUE)
                fail($sformatf("offset %0d: ID read across the core reset returns %h", offset, data));
        end

        // Accesses raised well inside a long core reset wait for its end
        for (int offset = -40; offset <= -4; offset += 6) begin
            value = 32'hB0D1_0000 | 32'(-offset);
            reg_write_value(ADDR_CONTROL, 32'h7);
            access_across_core_reset(1'b1, ADDR_SCRATCH, value, offset, 3 * CORE_RESET_MIN, data, in_reset,
                                     acked_first);
            reg_expect(ADDR_SCRATCH, value, "SCRATCH written during a long core reset");
            reg_expect(ADDR_CONTROL, 32'(CONTROL_RESET), "CONTROL after a long core reset");
            reg_write_value(ADDR_CONTROL, 32'h7);
            access_across_core_reset(1'b0, ADDR_CONTROL, 32'h0, offset, 3 * CORE_RESET_MIN, data, in_reset,
                                     acked_first);
            if (data !== 32'(CONTROL_RESET))
                fail($sformatf("CONTROL read raised during a long core reset returns %h", data));
        end

        // An access in the first register cycle after a core reset
        acks_before = acks_total;
        core_reset(CORE_RESET_MIN);
        reg_write_value(ADDR_SCRATCH, 32'h2468_ACE0);
        reg_expect(ADDR_SCRATCH, 32'h2468_ACE0, "SCRATCH written right after a core reset");
        if (acks_total != acks_before + 2)
            fail("acknowledges do not match the accesses after a core reset");

        reg_expect(ADDR_ID,      ID_VALUE,           "ID");
        reg_expect(ADDR_CONTROL, 32'(CONTROL_RESET), "CONTROL");
        check_counters();
        scene_workload(500);
        run_frame();

        $display("writes across a core reset: %0d raised during it, %0d acknowledged before it, %0d in between",
                 outcome[0], outcome[1], outcome[2]);
        report_reset_phases(0, "core");
    endtask

    // =========================================================================
    // Test: register reset in each cycle of a register handshake
    // =========================================================================

    static task frame_stream();
        int count;
        count = 0;
        while (!stream_stop) begin
            scene_uniform(250 + scene_below(300), 0, 65536, 4096, 5, 90);
            run_frame_no_counters();
            count = count + 1;
        end
        stream_done = 1'b1;
    endtask

    static task run_frame_no_counters();
        int target;
        target = summary_total + 1;
        send_scene();
        wait_summaries(target);
    endtask

    // Run one access with a register reset starting offset register cycles after the request rises
    static task access_across_reg_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                        input int offset, input bit hold, output logic [31:0] rdata);
        int ticket;
        if (offset < 0) begin
            reg_reset_request = REG_RESET_MIN;
            wait_reg(-offset);
            reg_issue(write, address, data, hold, ticket);
        end else begin
            reg_issue(write, address, data, hold, ticket);
            while (!res_raised[ticket])
                @(posedge clk_reg);
            if (hold) begin
                while (!res_acked[ticket] && !res_done[ticket])
                    @(posedge clk_reg);
            end
            wait_reg(offset);
            reg_reset_request = REG_RESET_MIN;
        end
        wait_reg(2);
        reg_wait(ticket);
        rdata = res_rdata[ticket];
        if (!res_ok[ticket])
            fail($sformatf("access to 0x%03h with a register reset at offset %0d did not complete", address, offset));
    endtask

    static task test_reg_reset_access();
        logic [31:0] value;
        logic [31:0] data;
        int          frames_before;
        wait_startup();
        pair_ready_mode = READY_RANDOM;
        pair_ready_percent = 70;
        reg_write_value(ADDR_SCRATCH, 32'h0);

        frames_before = summary_total;
        stream_stop = 1'b0;
        fork
            frame_stream();
        join_none

        for (int offset = -2; offset <= 12; offset++) begin
            value = 32'h5EED_0000 | 32'(offset & 16'hFFFF);
            access_across_reg_reset(1'b1, ADDR_SCRATCH, value, offset, 1'b0, data);
            reg_expect(ADDR_SCRATCH, value,
                       $sformatf("SCRATCH after a write across a register reset at offset %0d", offset));

            access_across_reg_reset(1'b0, ADDR_ID, 32'h0, offset, 1'b0, data);
            if (data !== ID_VALUE)
                fail($sformatf("offset %0d: ID read across a register reset returns %h", offset, data));

            access_across_reg_reset(1'b0, ADDR_SCRATCH, 32'h0, offset, 1'b0, data);
            if (data !== value)
                fail($sformatf("offset %0d: SCRATCH read across a register reset returns %h, expected %h",
                               offset, data, value));
        end

        // A request still high after its acknowledge when the reset ends is taken again
        for (int offset = 0; offset <= 2; offset++) begin
            value = 32'h4011_0000 | 32'(offset);
            access_across_reg_reset(1'b1, ADDR_SCRATCH, value, offset, 1'b1, data);
            reg_expect(ADDR_SCRATCH, value, "SCRATCH after a write held across a register reset");
        end

        stream_stop = 1'b1;
        while (!stream_done)
            @(posedge clk_core);
        if (summary_total - frames_before < 3)
            fail("bench: too few frames ran beside the register resets");

        // Registers of the core are kept, and the next frame takes the new cell_shift
        reg_write_value(ADDR_CONTROL, 32'h9);
        reg_reset(REG_RESET_MIN);
        reg_expect(ADDR_CONTROL, 32'h9, "CONTROL after a register reset");
        scene_uniform(300, 0, 65536, 512, 5, 90);
        run_frame();
        reg_write_value(ADDR_CONTROL, 32'(CONTROL_RESET));
        reg_expect(ADDR_ID, ID_VALUE, "ID");
        check_counters();
        report_reset_phases(1, "register");
    endtask

    // =========================================================================
    // Test: both resets at their minimum lengths
    // =========================================================================

    static task test_min_resets();
        int          target;
        int          ticket;
        bit          reached;
        wait_startup();
        pair_ready_mode = READY_ALWAYS;

        // From the unknown start state
        check_reset_values();
        scene_workload(400);
        run_frame();

        // Core reset alone in mid-frame
        scene_workload(1200);
        send_scene();
        wait_bodies(600);
        reset_then_frame(CORE_RESET_MIN, 400);

        // Core reset alone in the query
        scene_workload(800);
        send_scene();
        wait_frame_closed();
        wait_phase(4, reached);
        if (!reached)
            fail("STATUS never showed the query phase before the summary beat");
        reset_then_frame(CORE_RESET_MIN, 300);

        // Register reset alone in mid-frame, with a read pending
        reg_write_value(ADDR_SCRATCH, 32'hFACE_0001);
        target = summary_total + 1;
        scene_workload(900);
        send_scene();
        wait_bodies(300);
        reg_issue(1'b0, ADDR_SCRATCH, '0, 1'b0, ticket);
        while (!res_raised[ticket])
            @(posedge clk_reg);
        reg_reset(REG_RESET_MIN);
        reg_wait(ticket);
        if (res_ok[ticket] && res_rdata[ticket] !== 32'hFACE_0001)
            fail($sformatf("SCRATCH read across a register reset returns %h", res_rdata[ticket]));
        reg_expect(ADDR_SCRATCH, 32'hFACE_0001, "SCRATCH after a register reset");
        wait_summaries(target);
        check_counters();

        // Both together in mid-frame
        scene_workload(1000);
        send_scene();
        wait_bodies(400);
        core_reset_request = CORE_RESET_MIN;
        reg_reset_request  = REG_RESET_MIN;
        wait_core(2);
        target = summary_total + 1;
        scene_workload(500);
        send_scene();
        while (!rst_core_n || !rst_reg_n)
            @(posedge clk_core);
        check_reset_values();
        wait_summaries(target);
        check_counters();

        // Both together while idle, then a frame
        both_resets(CORE_RESET_MIN, REG_RESET_MIN);
        check_reset_values();
        scene_workload(300);
        run_frame();
    endtask

    static task final_checks();
        wait_core(100);
        wait_access_idle();
        if (body_queue.size() > 0)
            fail($sformatf("%0d bodies never accepted", body_queue.size()));
        if (frame_open)
            fail("a frame is still open at the end of the run");
        if (!body_ready)
            fail("body_ready low at the end of the run");
        if (pair_valid)
            fail("pair_valid high at the end of the run");
    endtask

endclass

// ============================================================================
// Main
// ============================================================================

task automatic watchdog();
    #(watchdog_ns);
    fatal($sformatf("watchdog: run still going at %0.0f ns", watchdog_ns));
endtask


initial begin : main
    string run;
    int    period_ps;
    int    high_ps;
    bit    listed;

    if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
        seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 0.88889;

    period_ps    = int'(period_ns * 1000.0 + 0.5);
    high_ps      = period_ps / 2;
    core_high_ns = real'(high_ps) / 1000.0;
    core_low_ns  = real'(period_ps - high_ps) / 1000.0;
    scene_state  = xorshift(32'(seed) * 32'h9E37_79B9 + 32'h1234_5677);
    timing_state = xorshift(32'(seed) * 32'h85EB_CA6B + 32'h0BAD_5EED);

    run    = $sformatf("+test=%s +seed=%0d", test_name, seed);
    listed = 1'b0;
    foreach (RUN_LIST[k])
        if (RUN_LIST[k] == run)
            listed = 1'b1;
    if (listed)
        $display("run %s, clk_core period %0d ps", run, period_ps);
    else
        $display("run %s, clk_core period %0d ps, not a sign-off run", run, period_ps);

    case (test_name)
        "workload":          watchdog_ns = 60000.0;
        "stalls":            watchdog_ns = 150000.0;
        "sizes":             watchdog_ns = 150000.0;
        "corners":           watchdog_ns = 100000.0;
        "registers":         watchdog_ns = 60000.0;
        "core_reset":        watchdog_ns = 100000.0;
        "core_reset_access": watchdog_ns = 100000.0;
        "reg_reset_access":  watchdog_ns = 100000.0;
        "min_resets":        watchdog_ns = 100000.0;
        default:             fatal($sformatf("unknown test %s", test_name));
    endcase

    if (test_name == "min_resets") begin
        core_reset_until = CORE_RESET_MIN;
        reg_reset_until  = REG_RESET_MIN;
    end
    reset_model();

    fork
        run_core_clock();
        run_reg_clock();
        watchdog();
    join_none

    case (test_name)
        "workload":          Steps::test_workload();
        "stalls":            Steps::test_stalls();
        "sizes":             Steps::test_sizes();
        "corners":           Steps::test_corners();
        "registers":         Steps::test_registers();
        "core_reset":        Steps::test_core_reset();
        "core_reset_access": Steps::test_core_reset_access();
        "reg_reset_access":  Steps::test_reg_reset_access();
        "min_resets":        Steps::test_min_resets();
        default:             ;
    endcase

    Steps::final_checks();
    finish_run();
end

endmodule
