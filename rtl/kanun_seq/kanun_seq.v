// ----------------------------------------------------------------------
// kanun_seq.v   top level, west spine and four partitions
// ----------------------------------------------------------------------

module kanun_seq (
    input  wire         clk_core,
    input  wire         clk_ring,
    input  wire         rst_core_n,
    input  wire         rst_ring_n,
    input  wire         scan_en,
    // Chains 16 and 17 are the top's own and are stitched by the flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [17:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [17:0]  scan_out,

    input  wire         dma_valid,
    output wire         dma_ready,
    input  wire [1:0]   dma_tile,
    input  wire [7:0]   dma_addr,
    input  wire         dma_last,
    input  wire [127:0] dma_data,

    input  wire         desc_valid,
    output wire         desc_ready,
    input  wire [2:0]   desc_target,
    input  wire [7:0]   desc_addr,
    input  wire [63:0]  desc_data,

    output wire         tile0_cmd_valid,
    output wire [55:0]  tile0_cmd_data,
    output wire         tile0_rd_valid,
    output wire [127:0] tile0_rd_data,
    input  wire [3:0]   tile0_credit_return,

    output wire         tile1_cmd_valid,
    output wire [55:0]  tile1_cmd_data,
    output wire         tile1_rd_valid,
    output wire [127:0] tile1_rd_data,
    input  wire [3:0]   tile1_credit_return,

    output wire         tile2_cmd_valid,
    output wire [55:0]  tile2_cmd_data,
    output wire         tile2_rd_valid,
    output wire [127:0] tile2_rd_data,
    input  wire [3:0]   tile2_credit_return,

    output wire         tile3_cmd_valid,
    output wire [55:0]  tile3_cmd_data,
    output wire         tile3_rd_valid,
    output wire [127:0] tile3_rd_data,
    input  wire [3:0]   tile3_credit_return,

    output wire         si_fault_valid,
    output wire [15:0]  si_fault_code,
    input  wire         si_fault_ack,
    input  wire         si_replay_req,
    input  wire [1:0]   si_replay_tile,
    input  wire [7:0]   si_replay_layer,
    output wire         si_replay_ack,
    output wire [1:0]   si_replay_status,

    input  wire [15:0]  ring_in_data,
    input  wire         ring_in_frame,
    output wire [15:0]  ring_out_data,
    output wire         ring_out_frame
);

    // ------------------------------------------------------------------
    // Wires
    // ------------------------------------------------------------------

    // Resets
    wire         core_rst_n;
    wire         ring_rst_n;
    wire [3:0]   tile_rst_n;

    // DMA steering
    wire         dma_ready_registered;
    wire         beat_seen;
    wire         steer_valid;
    wire         steer_last;
    wire [1:0]   steer_tile;
    wire [7:0]   steer_row;
    wire [127:0] steer_data;
    wire [15:0]  steer_crc;

    // Descriptor load
    wire         desc_ready_registered;
    wire         load_refused;
    wire         load_corrected;
    wire         load_valid;
    wire [2:0]   load_target;
    wire [7:0]   load_addr;
    wire [63:0]  load_code;

    // Partition west pins
    wire [3:0]   partition_dma_valid;
    wire [3:0]   partition_dma_last;
    wire [31:0]  partition_dma_row;
    wire [511:0] partition_dma_data;
    wire [63:0]  partition_dma_crc;
    wire [3:0]   partition_cmdld_valid;
    wire [27:0]  partition_cmdld_addr;
    wire [255:0] partition_cmdld_data;
    wire [3:0]   partition_arm;
    wire [3:0]   partition_replay;
    wire [27:0]  partition_base;
    wire [31:0]  partition_count;
    wire [31:0]  partition_loops;
    wire [63:0]  partition_epoch;
    wire [3:0]   partition_bank;
    wire [31:0]  partition_check;
    wire [3:0]   partition_release;
    wire [15:0]  partition_release_count;
    wire [3:0]   partition_epoch_load;
    wire [11:0]  partition_inject;
    wire [3:0]   partition_layer_start;
    wire [3:0]   partition_layer_done;
    wire [3:0]   partition_arm_ready;
    wire [3:0]   partition_fill_open;
    wire [3:0]   partition_fault;
    wire [23:0]  partition_fault_kind;
    wire [3:0]   partition_fault_prev;
    wire [3:0]   partition_corrected;
    wire [3:0]   partition_scrub;

    // Retimed partition status
    wire [3:0]   status_layer_start;
    wire [3:0]   status_layer_done;
    wire [3:0]   status_arm_ready;
    wire [3:0]   status_fill_open;
    wire [3:0]   status_fault;
    wire [23:0]  status_fault_kind;
    wire [3:0]   status_fault_prev;
    wire [3:0]   status_corrected;
    wire [3:0]   status_scrub;

    // Dispatcher copy A
    wire          copy_a_arm;
    wire [3:0]    copy_a_replay;
    wire          copy_a_epoch_load;
    wire [91:0]   copy_a_fields;
    wire [15:0]   copy_a_ctl_epoch;
    wire          copy_a_ctl_bank;
    wire [31:0]   copy_a_check;
    wire          copy_a_desc_read;
    wire [7:0]    copy_a_desc_read_addr;
    wire          copy_a_checkpoint_read;
    wire [5:0]    copy_a_checkpoint_read_index;
    wire          copy_a_checkpoint_write;
    wire [5:0]    copy_a_checkpoint_write_index;
    wire [24:0]   copy_a_checkpoint_record;
    wire          copy_a_replay_take;
    wire          copy_a_fault_descriptor;
    wire          copy_a_fault_checkpoint;
    wire [1:0]    copy_a_desc_corrected;
    wire          copy_a_checkpoint_corrected;
    wire          copy_a_busy;
    wire          copy_a_done;
    wire          copy_a_stopped;
    wire [7:0]    copy_a_last_layer;
    wire [7:0]    copy_a_layer_count;
    wire [15:0]   copy_a_epoch;

    // Dispatcher copy B
    wire          copy_b_arm;
    wire [3:0]    copy_b_replay;
    wire          copy_b_epoch_load;
    wire [91:0]   copy_b_fields;
    wire [15:0]   copy_b_ctl_epoch;
    wire          copy_b_ctl_bank;
    wire [31:0]   copy_b_check;
    wire          copy_b_desc_read;
    wire [7:0]    copy_b_desc_read_addr;
    wire          copy_b_checkpoint_read;
    wire [5:0]    copy_b_checkpoint_read_index;
    wire          copy_b_checkpoint_write;
    wire [5:0]    copy_b_checkpoint_write_index;
    wire [24:0]   copy_b_checkpoint_record;
    wire          copy_b_replay_take;
    wire          copy_b_fault_descriptor;
    wire          copy_b_fault_checkpoint;
    wire [1:0]    copy_b_desc_corrected;
    wire          copy_b_checkpoint_corrected;
    wire          copy_b_busy;
    wire          copy_b_done;
    wire          copy_b_stopped;
    wire [7:0]    copy_b_last_layer;
    wire [7:0]    copy_b_layer_count;
    wire [15:0]   copy_b_epoch;

    // Compared dispatcher outputs
    wire          dispatch_arm;
    wire [3:0]    dispatch_replay;
    wire          dispatch_epoch_load;
    wire [91:0]   dispatch_fields;
    wire [15:0]   dispatch_ctl_epoch;
    wire          dispatch_ctl_bank;
    wire [31:0]   dispatch_check;
    wire          dispatch_desc_read;
    wire [7:0]    dispatch_desc_read_addr;
    wire          dispatch_checkpoint_read;
    wire [5:0]    dispatch_checkpoint_read_index;
    wire          dispatch_checkpoint_write;
    wire [5:0]    dispatch_checkpoint_write_index;
    wire [24:0]   dispatch_checkpoint_record;
    wire          dispatch_replay_take;
    wire          dispatch_fault_descriptor;
    wire          dispatch_fault_checkpoint;
    wire [1:0]    dispatch_desc_corrected;
    wire          dispatch_checkpoint_corrected;
    wire          dispatch_busy;
    wire          dispatch_done;
    wire          dispatch_stopped;
    wire [7:0]    dispatch_last_layer;
    wire [7:0]    dispatch_layer_count;
    wire [15:0]   dispatch_epoch;
    wire         dispatch_mismatch;
    wire         dispatch_fault;

    // Stores
    wire         desc_read_valid;
    wire [63:0]  desc_read_low;
    wire [63:0]  desc_read_high;
    wire         checkpoint_read_valid;
    wire [63:0]  checkpoint_read_code;

    // Fault collector
    wire [3:0]   tile_release;
    wire [15:0]  release_count;
    wire         replay_pending;
    wire [1:0]   replay_tile;
    wire [5:0]   replay_index;
    wire         replay_clear;
    wire [31:0]  completed;
    wire [15:0]  first_fault;
    wire         first_fault_valid;
    wire [4:0]   top_sticky;
    wire [23:0]  tile_sticky;
    wire [3:0]   tile_waiting;
    wire [63:0]  tile_corrected_count;
    wire [15:0]  top_corrected_count;

    // Core registers
    wire         go;
    wire [7:0]   start_addr;
    wire         preset;
    wire [15:0]  preset_epoch;
    wire         fault_clear;
    wire [4:0]   top_clear;
    wire [23:0]  tile_clear;
    wire [11:0]  tile_inject;
    wire         inject_dma;
    wire [1:0]   inject_tile;
    wire         inject_compare_a;
    wire         inject_compare_b;
    wire         inject_desc;
    wire         inject_checkpoint;
    wire [2:0]   inject_kind;
    wire         dma_inject_done;
    wire         compare_inject_done;
    wire         desc_inject_done;
    wire         checkpoint_inject_done;

    // Ring crossing
    wire         ring_request;
    wire         ring_write;
    wire [7:0]   ring_addr;
    wire [15:0]  ring_wdata;
    wire         ring_ack;
    wire         ring_core_down;
    wire         ring_core_ready;
    wire [15:0]  ring_rdata;

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    spine_reset u_reset (
        .clk_core   (clk_core),
        .clk_ring   (clk_ring),
        .rst_core_n (rst_core_n),
        .rst_ring_n (rst_ring_n),
        .core_rst_n (core_rst_n),
        .ring_rst_n (ring_rst_n)
    );

    // ------------------------------------------------------------------
    // DMA write stream
    // ------------------------------------------------------------------

    dma_steer u_dma_steer (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .dma_valid    (dma_valid),
        .dma_tile     (dma_tile),
        .dma_addr     (dma_addr),
        .dma_last     (dma_last),
        .dma_data     (dma_data),
        .ready        (dma_ready_registered),
        .fill_open    (status_fill_open),
        .inject_armed (inject_dma),
        .inject_tile  (inject_tile),
        .inject_done  (dma_inject_done),
        .beat_seen    (beat_seen),
        .write_valid  (steer_valid),
        .write_last   (steer_last),
        .write_tile   (steer_tile),
        .write_row    (steer_row),
        .write_data   (steer_data),
        .write_crc    (steer_crc)
    );

    reset_gate u_dma_ready_gate (
        .ready       (dma_ready_registered),
        .rst_async_n (rst_core_n),
        .gated       (dma_ready)
    );

    dma_retime u_dma_retime0 (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .select      (steer_tile == 2'd0),
        .write_valid (steer_valid),
        .write_last  (steer_last),
        .write_row   (steer_row),
        .write_data  (steer_data),
        .write_crc   (steer_crc),
        .dma_valid   (partition_dma_valid[0]),
        .dma_last    (partition_dma_last[0]),
        .dma_row     (partition_dma_row[0 +: 8]),
        .dma_data    (partition_dma_data[0 +: 128]),
        .dma_crc     (partition_dma_crc[0 +: 16])
    );

    dma_retime u_dma_retime1 (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .select      (steer_tile == 2'd1),
        .write_valid (steer_valid),
        .write_last  (steer_last),
        .write_row   (steer_row),
        .write_data  (steer_data),
        .write_crc   (steer_crc),
        .dma_valid   (partition_dma_valid[1]),
        .dma_last    (partition_dma_last[1]),
        .dma_row     (partition_dma_row[8 +: 8]),
        .dma_data    (partition_dma_data[128 +: 128]),
        .dma_crc     (partition_dma_crc[16 +: 16])
    );

    dma_retime u_dma_retime2 (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .select      (steer_tile == 2'd2),
        .write_valid (steer_valid),
        .write_last  (steer_last),
        .write_row   (steer_row),
        .write_data  (steer_data),
        .write_crc   (steer_crc),
        .dma_valid   (partition_dma_valid[2]),
        .dma_last    (partition_dma_last[2]),
        .dma_row     (partition_dma_row[16 +: 8]),
        .dma_data    (partition_dma_data[256 +: 128]),
        .dma_crc     (partition_dma_crc[32 +: 16])
    );

    dma_retime u_dma_retime3 (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .select      (steer_tile == 2'd3),
        .write_valid (steer_valid),
        .write_last  (steer_last),
        .write_row   (steer_row),
        .write_data  (steer_data),
        .write_crc   (steer_crc),
        .dma_valid   (partition_dma_valid[3]),
        .dma_last    (partition_dma_last[3]),
        .dma_row     (partition_dma_row[24 +: 8]),
        .dma_data    (partition_dma_data[384 +: 128]),
        .dma_crc     (partition_dma_crc[48 +: 16])
    );

    // ------------------------------------------------------------------
    // Descriptor load
    // ------------------------------------------------------------------

    desc_load u_desc_load (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .desc_valid   (desc_valid),
        .desc_target  (desc_target),
        .desc_addr    (desc_addr),
        .desc_data    (desc_data),
        .ready        (desc_ready_registered),
        .refused      (load_refused),
        .corrected    (load_corrected),
        .write_valid  (load_valid),
        .write_target (load_target),
        .write_addr   (load_addr),
        .write_code   (load_code)
    );

    reset_gate u_desc_ready_gate (
        .ready       (desc_ready_registered),
        .rst_async_n (rst_core_n),
        .gated       (desc_ready)
    );

    cmdld_retime u_cmdld_retime0 (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .select      (load_target == 3'd0),
        .write_valid (load_valid),
        .write_addr  (load_addr[6:0]),
        .write_code  (load_code),
        .cmdld_valid (partition_cmdld_valid[0]),
        .cmdld_addr  (partition_cmdld_addr[0 +: 7]),
        .cmdld_data  (partition_cmdld_data[0 +: 64])
    );

    cmdld_retime u_cmdld_retime1 (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .select      (load_target == 3'd1),
        .write_valid (load_valid),
        .write_addr  (load_addr[6:0]),
        .write_code  (load_code),
        .cmdld_valid (partition_cmdld_valid[1]),
        .cmdld_addr  (partition_cmdld_addr[7 +: 7]),
        .cmdld_data  (partition_cmdld_data[64 +: 64])
    );

    cmdld_retime u_cmdld_retime2 (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .select      (load_target == 3'd2),
        .write_valid (load_valid),
        .write_addr  (load_addr[6:0]),
        .write_code  (load_code),
        .cmdld_valid (partition_cmdld_valid[2]),
        .cmdld_addr  (partition_cmdld_addr[14 +: 7]),
        .cmdld_data  (partition_cmdld_data[128 +: 64])
    );

    cmdld_retime u_cmdld_retime3 (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .select      (load_target == 3'd3),
        .write_valid (load_valid),
        .write_addr  (load_addr[6:0]),
        .write_code  (load_code),
        .cmdld_valid (partition_cmdld_valid[3]),
        .cmdld_addr  (partition_cmdld_addr[21 +: 7]),
        .cmdld_data  (partition_cmdld_data[192 +: 64])
    );

    // ------------------------------------------------------------------
    // Descriptor and checkpoint stores
    // ------------------------------------------------------------------

    desc_store u_desc_store (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .load_valid   (load_valid & load_target[2]),
        .load_high    (load_target[0]),
        .load_addr    (load_addr),
        .load_code    (load_code),
        .read_request (dispatch_desc_read),
        .read_addr    (dispatch_desc_read_addr),
        .inject_armed (inject_desc),
        .inject_kind  (inject_kind),
        .inject_done  (desc_inject_done),
        .read_valid   (desc_read_valid),
        .read_low     (desc_read_low),
        .read_high    (desc_read_high)
    );

    checkpoint_store u_checkpoint_store (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .write_request (dispatch_checkpoint_write),
        .write_index   (dispatch_checkpoint_write_index),
        .write_record  (dispatch_checkpoint_record),
        .read_request  (dispatch_checkpoint_read),
        .read_index    (dispatch_checkpoint_read_index),
        .inject_armed  (inject_checkpoint),
        .inject_kind   (inject_kind),
        .inject_done   (checkpoint_inject_done),
        .read_valid    (checkpoint_read_valid),
        .read_code     (checkpoint_read_code)
    );

    // ------------------------------------------------------------------
    // Dispatcher copies and comparator
    // ------------------------------------------------------------------

    dispatcher u_disp_a (
        .clk                    (clk_core),
        .rst_n                  (core_rst_n),
        .go                     (go),
        .start_addr             (start_addr),
        .preset                 (preset),
        .preset_epoch           (preset_epoch),
        .stop                   (dispatch_mismatch),
        .arm_ready              (status_arm_ready),
        .layer_start            (status_layer_start),
        .completed              (completed),
        .request_pending        (replay_pending),
        .request_tile           (replay_tile),
        .request_index          (replay_index),
        .request_clear          (replay_clear),
        .desc_valid             (desc_read_valid),
        .desc_low               (desc_read_low),
        .desc_high              (desc_read_high),
        .checkpoint_valid       (checkpoint_read_valid),
        .checkpoint_code        (checkpoint_read_code),
        .arm                    (copy_a_arm),
        .replay                 (copy_a_replay),
        .epoch_load             (copy_a_epoch_load),
        .fields                 (copy_a_fields),
        .ctl_epoch              (copy_a_ctl_epoch),
        .ctl_bank               (copy_a_ctl_bank),
        .check                  (copy_a_check),
        .desc_read              (copy_a_desc_read),
        .desc_read_addr         (copy_a_desc_read_addr),
        .checkpoint_read        (copy_a_checkpoint_read),
        .checkpoint_read_index  (copy_a_checkpoint_read_index),
        .checkpoint_write       (copy_a_checkpoint_write),
        .checkpoint_write_index (copy_a_checkpoint_write_index),
        .checkpoint_record      (copy_a_checkpoint_record),
        .replay_take            (copy_a_replay_take),
        .fault_descriptor       (copy_a_fault_descriptor),
        .fault_checkpoint       (copy_a_fault_checkpoint),
        .desc_corrected         (copy_a_desc_corrected),
        .checkpoint_corrected   (copy_a_checkpoint_corrected),
        .busy                   (copy_a_busy),
        .done                   (copy_a_done),
        .stopped                (copy_a_stopped),
        .last_layer             (copy_a_last_layer),
        .layer_count            (copy_a_layer_count),
        .epoch                  (copy_a_epoch)
    );

    dispatcher u_disp_b (
        .clk                    (clk_core),
        .rst_n                  (core_rst_n),
        .go                     (go),
        .start_addr             (start_addr),
        .preset                 (preset),
        .preset_epoch           (preset_epoch),
        .stop                   (dispatch_mismatch),
        .arm_ready              (status_arm_ready),
        .layer_start            (status_layer_start),
        .completed              (completed),
        .request_pending        (replay_pending),
        .request_tile           (replay_tile),
        .request_index          (replay_index),
        .request_clear          (replay_clear),
        .desc_valid             (desc_read_valid),
        .desc_low               (desc_read_low),
        .desc_high              (desc_read_high),
        .checkpoint_valid       (checkpoint_read_valid),
        .checkpoint_code        (checkpoint_read_code),
        .arm                    (copy_b_arm),
        .replay                 (copy_b_replay),
        .epoch_load             (copy_b_epoch_load),
        .fields                 (copy_b_fields),
        .ctl_epoch              (copy_b_ctl_epoch),
        .ctl_bank               (copy_b_ctl_bank),
        .check                  (copy_b_check),
        .desc_read              (copy_b_desc_read),
        .desc_read_addr         (copy_b_desc_read_addr),
        .checkpoint_read        (copy_b_checkpoint_read),
        .checkpoint_read_index  (copy_b_checkpoint_read_index),
        .checkpoint_write       (copy_b_checkpoint_write),
        .checkpoint_write_index (copy_b_checkpoint_write_index),
        .checkpoint_record      (copy_b_checkpoint_record),
        .replay_take            (copy_b_replay_take),
        .fault_descriptor       (copy_b_fault_descriptor),
        .fault_checkpoint       (copy_b_fault_checkpoint),
        .desc_corrected         (copy_b_desc_corrected),
        .checkpoint_corrected   (copy_b_checkpoint_corrected),
        .busy                   (copy_b_busy),
        .done                   (copy_b_done),
        .stopped                (copy_b_stopped),
        .last_layer             (copy_b_last_layer),
        .layer_count            (copy_b_layer_count),
        .epoch                  (copy_b_epoch)
    );

    // Bit 0 of the level bus (the epoch) is the one that injection flips
    dispatch_cmp #(
        .PULSES (15),
        .LEVELS (221)
    ) u_disp_cmp (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .pulse_a     ({copy_a_arm,
                      copy_a_replay,
                      copy_a_epoch_load,
                      copy_a_desc_read,
                      copy_a_checkpoint_read,
                      copy_a_checkpoint_write,
                      copy_a_replay_take,
                      copy_a_fault_descriptor,
                      copy_a_fault_checkpoint,
                      copy_a_desc_corrected,
                      copy_a_checkpoint_corrected}),
        .pulse_b     ({copy_b_arm,
                      copy_b_replay,
                      copy_b_epoch_load,
                      copy_b_desc_read,
                      copy_b_checkpoint_read,
                      copy_b_checkpoint_write,
                      copy_b_replay_take,
                      copy_b_fault_descriptor,
                      copy_b_fault_checkpoint,
                      copy_b_desc_corrected,
                      copy_b_checkpoint_corrected}),
        .level_a     ({copy_a_fields,
                      copy_a_ctl_epoch,
                      copy_a_ctl_bank,
                      copy_a_check,
                      copy_a_desc_read_addr,
                      copy_a_checkpoint_read_index,
                      copy_a_checkpoint_write_index,
                      copy_a_checkpoint_record,
                      copy_a_busy,
                      copy_a_done,
                      copy_a_stopped,
                      copy_a_last_layer,
                      copy_a_layer_count,
                      copy_a_epoch}),
        .level_b     ({copy_b_fields,
                      copy_b_ctl_epoch,
                      copy_b_ctl_bank,
                      copy_b_check,
                      copy_b_desc_read_addr,
                      copy_b_checkpoint_read_index,
                      copy_b_checkpoint_write_index,
                      copy_b_checkpoint_record,
                      copy_b_busy,
                      copy_b_done,
                      copy_b_stopped,
                      copy_b_last_layer,
                      copy_b_layer_count,
                      copy_b_epoch}),
        .inject_a    (inject_compare_a),
        .inject_b    (inject_compare_b),
        .inject_done (compare_inject_done),
        .pulse       ({dispatch_arm,
                      dispatch_replay,
                      dispatch_epoch_load,
                      dispatch_desc_read,
                      dispatch_checkpoint_read,
                      dispatch_checkpoint_write,
                      dispatch_replay_take,
                      dispatch_fault_descriptor,
                      dispatch_fault_checkpoint,
                      dispatch_desc_corrected,
                      dispatch_checkpoint_corrected}),
        .level       ({dispatch_fields,
                      dispatch_ctl_epoch,
                      dispatch_ctl_bank,
                      dispatch_check,
                      dispatch_desc_read_addr,
                      dispatch_checkpoint_read_index,
                      dispatch_checkpoint_write_index,
                      dispatch_checkpoint_record,
                      dispatch_busy,
                      dispatch_done,
                      dispatch_stopped,
                      dispatch_last_layer,
                      dispatch_layer_count,
                      dispatch_epoch}),
        .mismatch    (dispatch_mismatch),
        .fault       (dispatch_fault)
    );

    // ------------------------------------------------------------------
    // Partition control retiming
    // ------------------------------------------------------------------

    ctl_retime u_ctl_retime0 (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .tile_rst_n        (tile_rst_n[0]),
        .arm               (dispatch_arm),
        .replay            (dispatch_replay[0]),
        .epoch_load        (dispatch_epoch_load),
        .tile_release      (tile_release[0]),
        .release_count     (release_count[0 +: 4]),
        .inject            (tile_inject[0 +: 3]),
        .fields            (dispatch_fields[0 +: 23]),
        .epoch             (dispatch_ctl_epoch),
        .bank              (dispatch_ctl_bank),
        .check             (dispatch_check[0 +: 8]),
        .ctl_arm           (partition_arm[0]),
        .ctl_replay        (partition_replay[0]),
        .ctl_base          (partition_base[0 +: 7]),
        .ctl_count         (partition_count[0 +: 8]),
        .ctl_loops         (partition_loops[0 +: 8]),
        .ctl_epoch         (partition_epoch[0 +: 16]),
        .ctl_bank          (partition_bank[0]),
        .ctl_check         (partition_check[0 +: 8]),
        .ctl_release       (partition_release[0]),
        .ctl_release_count (partition_release_count[0 +: 4]),
        .ctl_epoch_load    (partition_epoch_load[0]),
        .ctl_inject        (partition_inject[0 +: 3]),
        .sts_layer_start   (partition_layer_start[0]),
        .sts_layer_done    (partition_layer_done[0]),
        .sts_arm_ready     (partition_arm_ready[0]),
        .sts_fill_open     (partition_fill_open[0]),
        .sts_fault         (partition_fault[0]),
        .sts_fault_kind    (partition_fault_kind[0 +: 6]),
        .sts_fault_prev    (partition_fault_prev[0]),
        .sts_corrected     (partition_corrected[0]),
        .sts_scrub         (partition_scrub[0]),
        .layer_start       (status_layer_start[0]),
        .layer_done        (status_layer_done[0]),
        .arm_ready         (status_arm_ready[0]),
        .fill_open         (status_fill_open[0]),
        .fault             (status_fault[0]),
        .fault_kind        (status_fault_kind[0 +: 6]),
        .fault_prev        (status_fault_prev[0]),
        .corrected         (status_corrected[0]),
        .scrub             (status_scrub[0])
    );

    ctl_retime u_ctl_retime1 (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .tile_rst_n        (tile_rst_n[1]),
        .arm               (dispatch_arm),
        .replay            (dispatch_replay[1]),
        .epoch_load        (dispatch_epoch_load),
        .tile_release      (tile_release[1]),
        .release_count     (release_count[4 +: 4]),
        .inject            (tile_inject[3 +: 3]),
        .fields            (dispatch_fields[23 +: 23]),
        .epoch             (dispatch_ctl_epoch),
        .bank              (dispatch_ctl_bank),
        .check             (dispatch_check[8 +: 8]),
        .ctl_arm           (partition_arm[1]),
        .ctl_replay        (partition_replay[1]),
        .ctl_base          (partition_base[7 +: 7]),
        .ctl_count         (partition_count[8 +: 8]),
        .ctl_loops         (partition_loops[8 +: 8]),
        .ctl_epoch         (partition_epoch[16 +: 16]),
        .ctl_bank          (partition_bank[1]),
        .ctl_check         (partition_check[8 +: 8]),
        .ctl_release       (partition_release[1]),
        .ctl_release_count (partition_release_count[4 +: 4]),
        .ctl_epoch_load    (partition_epoch_load[1]),
        .ctl_inject        (partition_inject[3 +: 3]),
        .sts_layer_start   (partition_layer_start[1]),
        .sts_layer_done    (partition_layer_done[1]),
        .sts_arm_ready     (partition_arm_ready[1]),
        .sts_fill_open     (partition_fill_open[1]),
        .sts_fault         (partition_fault[1]),
        .sts_fault_kind    (partition_fault_kind[6 +: 6]),
        .sts_fault_prev    (partition_fault_prev[1]),
        .sts_corrected     (partition_corrected[1]),
        .sts_scrub         (partition_scrub[1]),
        .layer_start       (status_layer_start[1]),
        .layer_done        (status_layer_done[1]),
        .arm_ready         (status_arm_ready[1]),
        .fill_open         (status_fill_open[1]),
        .fault             (status_fault[1]),
        .fault_kind        (status_fault_kind[6 +: 6]),
        .fault_prev        (status_fault_prev[1]),
        .corrected         (status_corrected[1]),
        .scrub             (status_scrub[1])
    );

    ctl_retime u_ctl_retime2 (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .tile_rst_n        (tile_rst_n[2]),
        .arm               (dispatch_arm),
        .replay            (dispatch_replay[2]),
        .epoch_load        (dispatch_epoch_load),
        .tile_release      (tile_release[2]),
        .release_count     (release_count[8 +: 4]),
        .inject            (tile_inject[6 +: 3]),
        .fields            (dispatch_fields[46 +: 23]),
        .epoch             (dispatch_ctl_epoch),
        .bank              (dispatch_ctl_bank),
        .check             (dispatch_check[16 +: 8]),
        .ctl_arm           (partition_arm[2]),
        .ctl_replay        (partition_replay[2]),
        .ctl_base          (partition_base[14 +: 7]),
        .ctl_count         (partition_count[16 +: 8]),
        .ctl_loops         (partition_loops[16 +: 8]),
        .ctl_epoch         (partition_epoch[32 +: 16]),
        .ctl_bank          (partition_bank[2]),
        .ctl_check         (partition_check[16 +: 8]),
        .ctl_release       (partition_release[2]),
        .ctl_release_count (partition_release_count[8 +: 4]),
        .ctl_epoch_load    (partition_epoch_load[2]),
        .ctl_inject        (partition_inject[6 +: 3]),
        .sts_layer_start   (partition_layer_start[2]),
        .sts_layer_done    (partition_layer_done[2]),
        .sts_arm_ready     (partition_arm_ready[2]),
        .sts_fill_open     (partition_fill_open[2]),
        .sts_fault         (partition_fault[2]),
        .sts_fault_kind    (partition_fault_kind[12 +: 6]),
        .sts_fault_prev    (partition_fault_prev[2]),
        .sts_corrected     (partition_corrected[2]),
        .sts_scrub         (partition_scrub[2]),
        .layer_start       (status_layer_start[2]),
        .layer_done        (status_layer_done[2]),
        .arm_ready         (status_arm_ready[2]),
        .fill_open         (status_fill_open[2]),
        .fault             (status_fault[2]),
        .fault_kind        (status_fault_kind[12 +: 6]),
        .fault_prev        (status_fault_prev[2]),
        .corrected         (status_corrected[2]),
        .scrub             (status_scrub[2])
    );

    ctl_retime u_ctl_retime3 (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .tile_rst_n        (tile_rst_n[3]),
        .arm               (dispatch_arm),
        .replay            (dispatch_replay[3]),
        .epoch_load        (dispatch_epoch_load),
        .tile_release      (tile_release[3]),
        .release_count     (release_count[12 +: 4]),
        .inject            (tile_inject[9 +: 3]),
        .fields            (dispatch_fields[69 +: 23]),
        .epoch             (dispatch_ctl_epoch),
        .bank              (dispatch_ctl_bank),
        .check             (dispatch_check[24 +: 8]),
        .ctl_arm           (partition_arm[3]),
        .ctl_replay        (partition_replay[3]),
        .ctl_base          (partition_base[21 +: 7]),
        .ctl_count         (partition_count[24 +: 8]),
        .ctl_loops         (partition_loops[24 +: 8]),
        .ctl_epoch         (partition_epoch[48 +: 16]),
        .ctl_bank          (partition_bank[3]),
        .ctl_check         (partition_check[24 +: 8]),
        .ctl_release       (partition_release[3]),
        .ctl_release_count (partition_release_count[12 +: 4]),
        .ctl_epoch_load    (partition_epoch_load[3]),
        .ctl_inject        (partition_inject[9 +: 3]),
        .sts_layer_start   (partition_layer_start[3]),
        .sts_layer_done    (partition_layer_done[3]),
        .sts_arm_ready     (partition_arm_ready[3]),
        .sts_fill_open     (partition_fill_open[3]),
        .sts_fault         (partition_fault[3]),
        .sts_fault_kind    (partition_fault_kind[18 +: 6]),
        .sts_fault_prev    (partition_fault_prev[3]),
        .sts_corrected     (partition_corrected[3]),
        .sts_scrub         (partition_scrub[3]),
        .layer_start       (status_layer_start[3]),
        .layer_done        (status_layer_done[3]),
        .arm_ready         (status_arm_ready[3]),
        .fill_open         (status_fill_open[3]),
        .fault             (status_fault[3]),
        .fault_kind        (status_fault_kind[18 +: 6]),
        .fault_prev        (status_fault_prev[3]),
        .corrected         (status_corrected[3]),
        .scrub             (status_scrub[3])
    );

    // ------------------------------------------------------------------
    // Fault collector
    // ------------------------------------------------------------------

    fault_collector u_fault_collector (
        .clk                  (clk_core),
        .rst_n                (core_rst_n),
        .layer_start          (status_layer_start),
        .layer_done           (status_layer_done),
        .tile_fault           (status_fault),
        .tile_fault_kind      (status_fault_kind),
        .tile_fault_prev      (status_fault_prev),
        .tile_corrected       (status_corrected),
        .fault_dispatch       (dispatch_fault),
        .fault_desc_load      (load_refused),
        .fault_descriptor     (dispatch_fault_descriptor),
        .fault_checkpoint     (dispatch_fault_checkpoint),
        .current_layer        (dispatch_last_layer),
        .dispatcher_stopped   (dispatch_stopped | dispatch_mismatch),
        .load_corrected       (load_corrected),
        .desc_corrected       (dispatch_desc_corrected),
        .checkpoint_corrected (dispatch_checkpoint_corrected),
        .si_fault_ack         (si_fault_ack),
        .si_replay_req        (si_replay_req),
        .si_replay_tile       (si_replay_tile),
        .si_replay_layer      (si_replay_layer),
        .si_fault_valid       (si_fault_valid),
        .si_fault_code        (si_fault_code),
        .si_replay_ack        (si_replay_ack),
        .si_replay_status     (si_replay_status),
        .tile_release         (tile_release),
        .release_count        (release_count),
        .replay_pending       (replay_pending),
        .replay_tile          (replay_tile),
        .replay_index         (replay_index),
        .replay_clear         (replay_clear),
        .replay_take          (dispatch_replay_take),
        .replay_sent          (dispatch_replay),
        .completed            (completed),
        .fault_clear          (fault_clear),
        .top_clear            (top_clear),
        .tile_clear           (tile_clear),
        .first_fault          (first_fault),
        .first_fault_valid    (first_fault_valid),
        .top_sticky           (top_sticky),
        .tile_sticky          (tile_sticky),
        .tile_waiting         (tile_waiting),
        .tile_corrected_count (tile_corrected_count),
        .top_corrected_count  (top_corrected_count)
    );

    // ------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------

    ring_node u_ring_node (
        .clk            (clk_ring),
        .rst_n          (ring_rst_n),
        .core_ready     (ring_core_ready),
        .core_down      (ring_core_down),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .request        (ring_request),
        .write          (ring_write),
        .addr           (ring_addr),
        .wdata          (ring_wdata),
        .ack            (ring_ack),
        .rdata          (ring_rdata)
    );

    core_regs u_core_regs (
        .clk                    (clk_core),
        .rst_n                  (core_rst_n),
        .ring_request           (ring_request),
        .ring_write             (ring_write),
        .ring_addr              (ring_addr),
        .ring_wdata             (ring_wdata),
        .ring_ack               (ring_ack),
        .ring_rdata             (ring_rdata),
        .ring_core_down         (ring_core_down),
        .ring_ready             (ring_core_ready),
        .dispatcher_busy        (dispatch_busy),
        .dispatcher_done        (dispatch_done),
        .dispatcher_stopped     (dispatch_stopped | dispatch_mismatch),
        .last_layer             (dispatch_last_layer),
        .layer_count            (dispatch_layer_count),
        .epoch                  (dispatch_epoch),
        .scrub                  (|status_scrub),
        .tile_waiting           (tile_waiting),
        .beat_seen              (beat_seen),
        .first_fault            (first_fault),
        .first_fault_valid      (first_fault_valid),
        .top_sticky             (top_sticky),
        .tile_sticky            (tile_sticky),
        .tile_corrected_count   (tile_corrected_count),
        .top_corrected_count    (top_corrected_count),
        .go                     (go),
        .start_addr             (start_addr),
        .preset                 (preset),
        .preset_epoch           (preset_epoch),
        .fault_clear            (fault_clear),
        .top_clear              (top_clear),
        .tile_clear             (tile_clear),
        .tile_inject            (tile_inject),
        .inject_dma             (inject_dma),
        .inject_tile            (inject_tile),
        .inject_compare_a       (inject_compare_a),
        .inject_compare_b       (inject_compare_b),
        .inject_desc            (inject_desc),
        .inject_checkpoint      (inject_checkpoint),
        .inject_kind            (inject_kind),
        .dma_inject_done        (dma_inject_done),
        .compare_inject_done    (compare_inject_done),
        .desc_inject_done       (desc_inject_done),
        .checkpoint_inject_done (checkpoint_inject_done)
    );

    // ------------------------------------------------------------------
    // Partitions
    // ------------------------------------------------------------------

    tile_seq u_tile0 (
        .clk_core           (clk_core),
        .rst_n              (tile_rst_n[0]),
        .scan_en            (scan_en),
        .scan_in            (scan_in[3:0]),
        .scan_out           (scan_out[3:0]),
        .dma_valid          (partition_dma_valid[0]),
        .dma_last           (partition_dma_last[0]),
        .dma_row            (partition_dma_row[0 +: 8]),
        .dma_data           (partition_dma_data[0 +: 128]),
        .dma_crc            (partition_dma_crc[0 +: 16]),
        .cmdld_valid        (partition_cmdld_valid[0]),
        .cmdld_addr         (partition_cmdld_addr[0 +: 7]),
        .cmdld_data         (partition_cmdld_data[0 +: 64]),
        .ctl_arm            (partition_arm[0]),
        .ctl_replay         (partition_replay[0]),
        .ctl_base           (partition_base[0 +: 7]),
        .ctl_count          (partition_count[0 +: 8]),
        .ctl_loops          (partition_loops[0 +: 8]),
        .ctl_epoch          (partition_epoch[0 +: 16]),
        .ctl_bank           (partition_bank[0]),
        .ctl_check          (partition_check[0 +: 8]),
        .ctl_release        (partition_release[0]),
        .ctl_release_count  (partition_release_count[0 +: 4]),
        .ctl_epoch_load     (partition_epoch_load[0]),
        .ctl_inject         (partition_inject[0 +: 3]),
        .sts_layer_start    (partition_layer_start[0]),
        .sts_layer_done     (partition_layer_done[0]),
        .sts_arm_ready      (partition_arm_ready[0]),
        .sts_fill_open      (partition_fill_open[0]),
        .sts_fault          (partition_fault[0]),
        .sts_fault_kind     (partition_fault_kind[0 +: 6]),
        .sts_fault_prev     (partition_fault_prev[0]),
        .sts_corrected      (partition_corrected[0]),
        .sts_scrub          (partition_scrub[0]),
        .tile_cmd_valid     (tile0_cmd_valid),
        .tile_cmd_data      (tile0_cmd_data),
        .tile_rd_valid      (tile0_rd_valid),
        .tile_rd_data       (tile0_rd_data),
        .tile_credit_return (tile0_credit_return)
    );

    tile_seq u_tile1 (
        .clk_core           (clk_core),
        .rst_n              (tile_rst_n[1]),
        .scan_en            (scan_en),
        .scan_in            (scan_in[7:4]),
        .scan_out           (scan_out[7:4]),
        .dma_valid          (partition_dma_valid[1]),
        .dma_last           (partition_dma_last[1]),
        .dma_row            (partition_dma_row[8 +: 8]),
        .dma_data           (partition_dma_data[128 +: 128]),
        .dma_crc            (partition_dma_crc[16 +: 16]),
        .cmdld_valid        (partition_cmdld_valid[1]),
        .cmdld_addr         (partition_cmdld_addr[7 +: 7]),
        .cmdld_data         (partition_cmdld_data[64 +: 64]),
        .ctl_arm            (partition_arm[1]),
        .ctl_replay         (partition_replay[1]),
        .ctl_base           (partition_base[7 +: 7]),
        .ctl_count          (partition_count[8 +: 8]),
        .ctl_loops          (partition_loops[8 +: 8]),
        .ctl_epoch          (partition_epoch[16 +: 16]),
        .ctl_bank           (partition_bank[1]),
        .ctl_check          (partition_check[8 +: 8]),
        .ctl_release        (partition_release[1]),
        .ctl_release_count  (partition_release_count[4 +: 4]),
        .ctl_epoch_load     (partition_epoch_load[1]),
        .ctl_inject         (partition_inject[3 +: 3]),
        .sts_layer_start    (partition_layer_start[1]),
        .sts_layer_done     (partition_layer_done[1]),
        .sts_arm_ready      (partition_arm_ready[1]),
        .sts_fill_open      (partition_fill_open[1]),
        .sts_fault          (partition_fault[1]),
        .sts_fault_kind     (partition_fault_kind[6 +: 6]),
        .sts_fault_prev     (partition_fault_prev[1]),
        .sts_corrected      (partition_corrected[1]),
        .sts_scrub          (partition_scrub[1]),
        .tile_cmd_valid     (tile1_cmd_valid),
        .tile_cmd_data      (tile1_cmd_data),
        .tile_rd_valid      (tile1_rd_valid),
        .tile_rd_data       (tile1_rd_data),
        .tile_credit_return (tile1_credit_return)
    );

    tile_seq u_tile2 (
        .clk_core           (clk_core),
        .rst_n              (tile_rst_n[2]),
        .scan_en            (scan_en),
        .scan_in            (scan_in[11:8]),
        .scan_out           (scan_out[11:8]),
        .dma_valid          (partition_dma_valid[2]),
        .dma_last           (partition_dma_last[2]),
        .dma_row            (partition_dma_row[16 +: 8]),
        .dma_data           (partition_dma_data[256 +: 128]),
        .dma_crc            (partition_dma_crc[32 +: 16]),
        .cmdld_valid        (partition_cmdld_valid[2]),
        .cmdld_addr         (partition_cmdld_addr[14 +: 7]),
        .cmdld_data         (partition_cmdld_data[128 +: 64]),
        .ctl_arm            (partition_arm[2]),
        .ctl_replay         (partition_replay[2]),
        .ctl_base           (partition_base[14 +: 7]),
        .ctl_count          (partition_count[16 +: 8]),
        .ctl_loops          (partition_loops[16 +: 8]),
        .ctl_epoch          (partition_epoch[32 +: 16]),
        .ctl_bank           (partition_bank[2]),
        .ctl_check          (partition_check[16 +: 8]),
        .ctl_release        (partition_release[2]),
        .ctl_release_count  (partition_release_count[8 +: 4]),
        .ctl_epoch_load     (partition_epoch_load[2]),
        .ctl_inject         (partition_inject[6 +: 3]),
        .sts_layer_start    (partition_layer_start[2]),
        .sts_layer_done     (partition_layer_done[2]),
        .sts_arm_ready      (partition_arm_ready[2]),
        .sts_fill_open      (partition_fill_open[2]),
        .sts_fault          (partition_fault[2]),
        .sts_fault_kind     (partition_fault_kind[12 +: 6]),
        .sts_fault_prev     (partition_fault_prev[2]),
        .sts_corrected      (partition_corrected[2]),
        .sts_scrub          (partition_scrub[2]),
        .tile_cmd_valid     (tile2_cmd_valid),
        .tile_cmd_data      (tile2_cmd_data),
        .tile_rd_valid      (tile2_rd_valid),
        .tile_rd_data       (tile2_rd_data),
        .tile_credit_return (tile2_credit_return)
    );

    tile_seq u_tile3 (
        .clk_core           (clk_core),
        .rst_n              (tile_rst_n[3]),
        .scan_en            (scan_en),
        .scan_in            (scan_in[15:12]),
        .scan_out           (scan_out[15:12]),
        .dma_valid          (partition_dma_valid[3]),
        .dma_last           (partition_dma_last[3]),
        .dma_row            (partition_dma_row[24 +: 8]),
        .dma_data           (partition_dma_data[384 +: 128]),
        .dma_crc            (partition_dma_crc[48 +: 16]),
        .cmdld_valid        (partition_cmdld_valid[3]),
        .cmdld_addr         (partition_cmdld_addr[21 +: 7]),
        .cmdld_data         (partition_cmdld_data[192 +: 64]),
        .ctl_arm            (partition_arm[3]),
        .ctl_replay         (partition_replay[3]),
        .ctl_base           (partition_base[21 +: 7]),
        .ctl_count          (partition_count[24 +: 8]),
        .ctl_loops          (partition_loops[24 +: 8]),
        .ctl_epoch          (partition_epoch[48 +: 16]),
        .ctl_bank           (partition_bank[3]),
        .ctl_check          (partition_check[24 +: 8]),
        .ctl_release        (partition_release[3]),
        .ctl_release_count  (partition_release_count[12 +: 4]),
        .ctl_epoch_load     (partition_epoch_load[3]),
        .ctl_inject         (partition_inject[9 +: 3]),
        .sts_layer_start    (partition_layer_start[3]),
        .sts_layer_done     (partition_layer_done[3]),
        .sts_arm_ready      (partition_arm_ready[3]),
        .sts_fill_open      (partition_fill_open[3]),
        .sts_fault          (partition_fault[3]),
        .sts_fault_kind     (partition_fault_kind[18 +: 6]),
        .sts_fault_prev     (partition_fault_prev[3]),
        .sts_corrected      (partition_corrected[3]),
        .sts_scrub          (partition_scrub[3]),
        .tile_cmd_valid     (tile3_cmd_valid),
        .tile_cmd_data      (tile3_cmd_data),
        .tile_rd_valid      (tile3_rd_valid),
        .tile_rd_data       (tile3_rd_data),
        .tile_credit_return (tile3_credit_return)
    );

    assign scan_out[17:16] = 2'b00;

endmodule
