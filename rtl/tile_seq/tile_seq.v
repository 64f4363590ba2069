// ----------------------------------------------------------------------
// tile_seq.v   tile sequencer partition
// ----------------------------------------------------------------------

module tile_seq #(
    parameter WINDOW_DEPTH = 12
) (
    input  wire         clk_core,
    input  wire         rst_n,

    /* verilator lint_off UNUSEDSIGNAL */
    // Scan is stitched by the flow
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]   scan_out,

    // West
    input  wire         dma_valid,
    input  wire         dma_last,
    input  wire [7:0]   dma_row,
    input  wire [127:0] dma_data,
    input  wire [15:0]  dma_crc,
    input  wire         cmdld_valid,
    input  wire [6:0]   cmdld_addr,
    input  wire [63:0]  cmdld_data,
    input  wire         ctl_arm,
    input  wire         ctl_replay,
    input  wire [6:0]   ctl_base,
    input  wire [7:0]   ctl_count,
    input  wire [7:0]   ctl_loops,
    input  wire [15:0]  ctl_epoch,
    input  wire         ctl_bank,
    input  wire [7:0]   ctl_check,
    input  wire         ctl_release,
    input  wire [3:0]   ctl_release_count,
    input  wire         ctl_epoch_load,
    input  wire [2:0]   ctl_inject,
    output wire         sts_layer_start,
    output wire         sts_layer_done,
    output wire         sts_arm_ready,
    output wire         sts_fill_open,
    output wire         sts_fault,
    output wire [5:0]   sts_fault_kind,
    output wire         sts_fault_prev,
    output wire         sts_corrected,
    output wire         sts_scrub,

    // East
    output wire         tile_cmd_valid,
    output wire [55:0]  tile_cmd_data,
    output wire         tile_rd_valid,
    output wire [127:0] tile_rd_data,
    input  wire [3:0]   tile_credit_return
);

    // West registers
    wire         dma_valid_q;
    wire         dma_last_q;
    wire [7:0]   dma_row_q;
    wire [127:0] dma_data_q;
    wire [15:0]  dma_crc_q;
    wire         cmdld_valid_q;
    wire [6:0]   cmdld_addr_q;
    wire [63:0]  cmdld_data_q;
    wire         ctl_arm_q;
    wire         ctl_replay_q;
    wire [6:0]   ctl_base_q;
    wire [7:0]   ctl_count_q;
    wire [7:0]   ctl_loops_q;
    wire [15:0]  ctl_epoch_q;
    wire         ctl_bank_q;
    wire [7:0]   ctl_check_q;
    wire         ctl_release_q;
    wire [3:0]   ctl_release_count_q;
    wire         ctl_epoch_load_q;
    wire [2:0]   ctl_inject_q;

    // Layer control
    wire         armed_valid;
    wire         armed_conflict;
    wire [6:0]   armed_base;
    wire [7:0]   armed_count;
    wire [7:0]   armed_loops;
    wire [15:0]  armed_epoch;
    wire         armed_bank;
    wire [7:0]   armed_check;
    wire [6:0]   layer_base;
    wire [7:0]   layer_count;
    wire [7:0]   layer_loops;
    wire [15:0]  layer_epoch;
    wire         layer_bank;
    wire [7:0]   layer_check;
    wire         swap_ready;
    wire         control_stop_next;
    wire         flush;
    wire         restart;
    wire         rerun;
    wire         stop;

    // Sequencer copies
    wire [63:0]  command_word;
    wire [3:0]   credit_return;

    wire         fetch_valid_a;
    wire [6:0]   fetch_addr_a;
    wire         issue_valid_a;
    wire [55:0]  issue_command_a;
    wire         issue_bank_a;
    wire [15:0]  issue_epoch_a;
    wire         issue_parity_a;
    wire         issue_last_a;
    wire         fetch_error_a;
    wire         fetch_corrected_a;
    wire         arm_error_a;
    wire         swap_a;

    wire         fetch_valid_b;
    wire [6:0]   fetch_addr_b;
    wire         issue_valid_b;
    wire [55:0]  issue_command_b;
    wire         issue_bank_b;
    wire [15:0]  issue_epoch_b;
    wire         issue_parity_b;
    wire         issue_last_b;
    wire         fetch_error_b;
    wire         fetch_corrected_b;
    wire         arm_error_b;
    wire         swap_b;

    // Issue register
    wire         issue_valid;
    wire [55:0]  issue_command;
    wire         issue_bank;
    wire [15:0]  issue_epoch;
    wire         issue_parity;
    wire         issue_last;
    wire         credit_idle;
    wire         lockstep_event;
    wire         command_event;
    wire         arm_event;
    wire         credit_event;

    // Banks and read check
    wire         fill_write;
    wire         fill_bank;
    wire [15:0]  fill_epoch;
    wire         scrub_a;
    wire         scrub_b;
    wire [7:0]   scrub_row;
    wire [127:0] bank_a_data;
    wire [31:0]  bank_a_tag;
    wire [127:0] bank_b_data;
    wire [31:0]  bank_b_tag;
    wire         deliver_valid;
    wire [127:0] deliver_data;
    wire         read_valid;
    wire         read_mismatch;
    wire         read_parity;
    wire         read_crc_fault;
    wire         read_epoch_fault;

    assign scan_out = 4'd0;

    // ------------------------------------------------------------------
    // West inputs
    // ------------------------------------------------------------------

    tile_west_in u_west (
        .clk                 (clk_core),
        .rst_n               (rst_n),
        .dma_valid           (dma_valid),
        .dma_last            (dma_last),
        .dma_row             (dma_row),
        .dma_data            (dma_data),
        .dma_crc             (dma_crc),
        .cmdld_valid         (cmdld_valid),
        .cmdld_addr          (cmdld_addr),
        .cmdld_data          (cmdld_data),
        .ctl_arm             (ctl_arm),
        .ctl_replay          (ctl_replay),
        .ctl_base            (ctl_base),
        .ctl_count           (ctl_count),
        .ctl_loops           (ctl_loops),
        .ctl_epoch           (ctl_epoch),
        .ctl_bank            (ctl_bank),
        .ctl_check           (ctl_check),
        .ctl_release         (ctl_release),
        .ctl_release_count   (ctl_release_count),
        .ctl_epoch_load      (ctl_epoch_load),
        .ctl_inject          (ctl_inject),
        .dma_valid_q         (dma_valid_q),
        .dma_last_q          (dma_last_q),
        .dma_row_q           (dma_row_q),
        .dma_data_q          (dma_data_q),
        .dma_crc_q           (dma_crc_q),
        .cmdld_valid_q       (cmdld_valid_q),
        .cmdld_addr_q        (cmdld_addr_q),
        .cmdld_data_q        (cmdld_data_q),
        .ctl_arm_q           (ctl_arm_q),
        .ctl_replay_q        (ctl_replay_q),
        .ctl_base_q          (ctl_base_q),
        .ctl_count_q         (ctl_count_q),
        .ctl_loops_q         (ctl_loops_q),
        .ctl_epoch_q         (ctl_epoch_q),
        .ctl_bank_q          (ctl_bank_q),
        .ctl_check_q         (ctl_check_q),
        .ctl_release_q       (ctl_release_q),
        .ctl_release_count_q (ctl_release_count_q),
        .ctl_epoch_load_q    (ctl_epoch_load_q),
        .ctl_inject_q        (ctl_inject_q)
    );

    // ------------------------------------------------------------------
    // Command buffer
    // ------------------------------------------------------------------

    // Codewords arrive address-folded from the spine and are stored as they are
    tile_cmd_buffer u_cmd_buffer (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .write_valid (cmdld_valid_q),
        .write_addr  (cmdld_addr_q),
        .write_data  (cmdld_data_q),
        .read_valid  (fetch_valid_a),
        .read_addr   (fetch_addr_a),
        .read_data   (command_word),
        .inject_kind (ctl_inject_q)
    );

    // ------------------------------------------------------------------
    // Sequencer copies
    // ------------------------------------------------------------------

    tile_sequencer #(
        .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_seq_a (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .stop            (stop),
        .flush           (flush),
        .restart         (restart),
        .rerun           (rerun),
        .swap_ready      (swap_ready),
        .armed_valid     (armed_valid),
        .armed_conflict  (armed_conflict),
        .armed_base      (armed_base),
        .armed_count     (armed_count),
        .armed_loops     (armed_loops),
        .armed_epoch     (armed_epoch),
        .armed_bank      (armed_bank),
        .armed_check     (armed_check),
        .layer_base      (layer_base),
        .layer_count     (layer_count),
        .layer_loops     (layer_loops),
        .layer_epoch     (layer_epoch),
        .layer_bank      (layer_bank),
        .layer_check     (layer_check),
        .fetch_valid     (fetch_valid_a),
        .fetch_addr      (fetch_addr_a),
        .read_word       (command_word),
        .credit_return   (credit_return),
        .issue_valid     (issue_valid_a),
        .issue_command   (issue_command_a),
        .issue_bank      (issue_bank_a),
        .issue_epoch     (issue_epoch_a),
        .issue_parity    (issue_parity_a),
        .issue_last      (issue_last_a),
        .fetch_error     (fetch_error_a),
        .fetch_corrected (fetch_corrected_a),
        .arm_error       (arm_error_a),
        .swap            (swap_a)
    );

    tile_sequencer #(
        .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_seq_b (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .stop            (stop),
        .flush           (flush),
        .restart         (restart),
        .rerun           (rerun),
        .swap_ready      (swap_ready),
        .armed_valid     (armed_valid),
        .armed_conflict  (armed_conflict),
        .armed_base      (armed_base),
        .armed_count     (armed_count),
        .armed_loops     (armed_loops),
        .armed_epoch     (armed_epoch),
        .armed_bank      (armed_bank),
        .armed_check     (armed_check),
        .layer_base      (layer_base),
        .layer_count     (layer_count),
        .layer_loops     (layer_loops),
        .layer_epoch     (layer_epoch),
        .layer_bank      (layer_bank),
        .layer_check     (layer_check),
        .fetch_valid     (fetch_valid_b),
        .fetch_addr      (fetch_addr_b),
        .read_word       (command_word),
        .credit_return   (credit_return),
        .issue_valid     (issue_valid_b),
        .issue_command   (issue_command_b),
        .issue_bank      (issue_bank_b),
        .issue_epoch     (issue_epoch_b),
        .issue_parity    (issue_parity_b),
        .issue_last      (issue_last_b),
        .fetch_error     (fetch_error_b),
        .fetch_corrected (fetch_corrected_b),
        .arm_error       (arm_error_b),
        .swap            (swap_b)
    );

    // ------------------------------------------------------------------
    // Comparator and issue register
    // ------------------------------------------------------------------

    tile_lockstep_cmp u_cmp (
        .clk               (clk_core),
        .rst_n             (rst_n),
        .fetch_valid_a     (fetch_valid_a),
        .fetch_addr_a      (fetch_addr_a),
        .issue_valid_a     (issue_valid_a),
        .issue_command_a   (issue_command_a),
        .issue_bank_a      (issue_bank_a),
        .issue_epoch_a     (issue_epoch_a),
        .issue_parity_a    (issue_parity_a),
        .issue_last_a      (issue_last_a),
        .fetch_error_a     (fetch_error_a),
        .fetch_corrected_a (fetch_corrected_a),
        .arm_error_a       (arm_error_a),
        .swap_a            (swap_a),
        .fetch_valid_b     (fetch_valid_b),
        .fetch_addr_b      (fetch_addr_b),
        .issue_valid_b     (issue_valid_b),
        .issue_command_b   (issue_command_b),
        .issue_bank_b      (issue_bank_b),
        .issue_epoch_b     (issue_epoch_b),
        .issue_parity_b    (issue_parity_b),
        .issue_last_b      (issue_last_b),
        .fetch_error_b     (fetch_error_b),
        .fetch_corrected_b (fetch_corrected_b),
        .arm_error_b       (arm_error_b),
        .swap_b            (swap_b),
        .inject_kind       (ctl_inject_q),
        .credit_return     (credit_return),
        .control_stop_next (control_stop_next),
        .restart           (restart),
        .stop              (stop),
        .credit_idle       (credit_idle),
        .issue_valid       (issue_valid),
        .issue_command     (issue_command),
        .issue_bank        (issue_bank),
        .issue_epoch       (issue_epoch),
        .issue_parity      (issue_parity),
        .issue_last        (issue_last),
        .lockstep_event    (lockstep_event),
        .command_event     (command_event),
        .arm_event         (arm_event),
        .credit_event      (credit_event)
    );

    // ------------------------------------------------------------------
    // Bank control
    // ------------------------------------------------------------------

    tile_bank_ctrl u_bank_ctrl (
        .clk                (clk_core),
        .rst_n              (rst_n),
        .dma_valid          (dma_valid_q),
        .dma_last           (dma_last_q),
        .ctl_arm            (ctl_arm_q),
        .ctl_replay         (ctl_replay_q),
        .ctl_base           (ctl_base_q),
        .ctl_count          (ctl_count_q),
        .ctl_loops          (ctl_loops_q),
        .ctl_epoch          (ctl_epoch_q),
        .ctl_bank           (ctl_bank_q),
        .ctl_check          (ctl_check_q),
        .ctl_release        (ctl_release_q),
        .ctl_release_count  (ctl_release_count_q),
        .ctl_epoch_load     (ctl_epoch_load_q),
        .inject_kind        (ctl_inject_q),
        .swap               (swap_a),
        .arm_error          (arm_error_a),
        .fetch_corrected    (fetch_corrected_a),
        .issue_valid        (issue_valid),
        .issue_parity       (issue_parity),
        .issue_last         (issue_last),
        .result_valid       (read_valid),
        .result_parity      (read_parity),
        .result_mismatch    (read_mismatch),
        .result_crc_fault   (read_crc_fault),
        .result_epoch_fault (read_epoch_fault),
        .lockstep_event     (lockstep_event),
        .command_event      (command_event),
        .arm_event          (arm_event),
        .credit_event       (credit_event),
        .credit_idle        (credit_idle),
        .stop               (stop),
        .armed_valid        (armed_valid),
        .armed_conflict     (armed_conflict),
        .armed_base         (armed_base),
        .armed_count        (armed_count),
        .armed_loops        (armed_loops),
        .armed_epoch        (armed_epoch),
        .armed_bank         (armed_bank),
        .armed_check        (armed_check),
        .layer_base         (layer_base),
        .layer_count        (layer_count),
        .layer_loops        (layer_loops),
        .layer_epoch        (layer_epoch),
        .layer_bank         (layer_bank),
        .layer_check        (layer_check),
        .swap_ready         (swap_ready),
        .control_stop_next  (control_stop_next),
        .flush              (flush),
        .restart            (restart),
        .rerun              (rerun),
        .fill_write         (fill_write),
        .fill_bank          (fill_bank),
        .fill_epoch         (fill_epoch),
        .scrub_a            (scrub_a),
        .scrub_b            (scrub_b),
        .scrub_row          (scrub_row),
        .sts_layer_start    (sts_layer_start),
        .sts_layer_done     (sts_layer_done),
        .sts_arm_ready      (sts_arm_ready),
        .sts_fill_open      (sts_fill_open),
        .sts_fault          (sts_fault),
        .sts_fault_kind     (sts_fault_kind),
        .sts_fault_prev     (sts_fault_prev),
        .sts_corrected      (sts_corrected),
        .sts_scrub          (sts_scrub)
    );

    // ------------------------------------------------------------------
    // Activation banks
    // ------------------------------------------------------------------

    tile_activation_bank u_bank_a (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .read_valid  (issue_valid && !issue_bank),
        .read_row    (issue_command[9:2]),
        .write_valid (fill_write && !fill_bank),
        .write_row   (dma_row_q),
        .write_data  (dma_data_q),
        .write_tag   ({dma_crc_q, fill_epoch}),
        .scrub_valid (scrub_a),
        .scrub_row   (scrub_row),
        .read_data   (bank_a_data),
        .read_tag    (bank_a_tag)
    );

    tile_activation_bank u_bank_b (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .read_valid  (issue_valid && issue_bank),
        .read_row    (issue_command[9:2]),
        .write_valid (fill_write && fill_bank),
        .write_row   (dma_row_q),
        .write_data  (dma_data_q),
        .write_tag   ({dma_crc_q, fill_epoch}),
        .scrub_valid (scrub_b),
        .scrub_row   (scrub_row),
        .read_data   (bank_b_data),
        .read_tag    (bank_b_tag)
    );

    // ------------------------------------------------------------------
    // Read check
    // ------------------------------------------------------------------

    tile_read_check u_read_check (
        .clk              (clk_core),
        .rst_n            (rst_n),
        .issue_valid      (issue_valid),
        .issue_row        (issue_command[9:2]),
        .issue_bank       (issue_bank),
        .issue_epoch      (issue_epoch),
        .issue_parity     (issue_parity),
        .bank_a_data      (bank_a_data),
        .bank_a_tag       (bank_a_tag),
        .bank_b_data      (bank_b_data),
        .bank_b_tag       (bank_b_tag),
        .replay_clear     (restart),
        .deliver_valid    (deliver_valid),
        .deliver_data     (deliver_data),
        .read_valid       (read_valid),
        .read_mismatch    (read_mismatch),
        .read_parity      (read_parity),
        .read_crc_fault   (read_crc_fault),
        .read_epoch_fault (read_epoch_fault)
    );

    // ------------------------------------------------------------------
    // East outputs
    // ------------------------------------------------------------------

    tile_east_out u_east (
        .clk                (clk_core),
        .rst_n              (rst_n),
        .issue_valid        (issue_valid),
        .issue_command      (issue_command),
        .deliver_valid      (deliver_valid),
        .deliver_data       (deliver_data),
        .tile_credit_return (tile_credit_return),
        .tile_cmd_valid     (tile_cmd_valid),
        .tile_cmd_data      (tile_cmd_data),
        .tile_rd_valid      (tile_rd_valid),
        .tile_rd_data       (tile_rd_data),
        .credit_return      (credit_return)
    );

endmodule
