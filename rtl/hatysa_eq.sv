// Hatysa-EQ blind element equalizer, top level
//
// The snapshot port and control take one beat per cycle and hand each element
// to a lane, which reads its word from a bank, adapts it and writes it back
// nine cycles later. The beam-power unit keeps the per-bin step exponents and
// the tap port sends the new taps. The register ring configures the core over
// its own clock. LANES is 2 (one element per lane per beat) or 1 (both
// elements of a beat through lane 0 on consecutive cycles).
module hatysa_eq #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_data,
    input  logic        ring_in_frame,
    output logic        ring_out_data,
    output logic        ring_out_frame,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out,
    input  logic        snap_valid,
    output logic        snap_ready,
    input  logic        snap_first,
    input  logic [11:0] snap_elem0_i,
    input  logic [11:0] snap_elem0_q,
    input  logic [11:0] snap_elem1_i,
    input  logic [11:0] snap_elem1_q,
    input  logic [15:0] snap_sum_i,
    input  logic [15:0] snap_sum_q,
    output logic        tap_valid,
    output logic        tap_first,
    output logic [15:0] tap_elem0_i,
    output logic [15:0] tap_elem0_q,
    output logic [15:0] tap_elem1_i,
    output logic [15:0] tap_elem1_q
);

    logic                   core_rst_n;
    logic                   port_ready;
    logic                   accept;

    // Configuration crossing
    logic [31:0]            config_image;
    logic                   image_toggle;
    logic                   ring_ready;
    logic [31:0]            pending_image;
    logic                   image_copied;
    logic                   request;
    logic [31:0]            status;
    logic [31:0]            status_hold;
    logic                   status_toggle;
    logic                   status_ack;

    // Beat decision
    logic                   take;
    logic [1:0]             load_element;
    logic                   load_sum;
    logic [1:0]             take_masked;
    logic                   take_start;
    logic                   take_first;
    logic                   take_update;
    logic                   take_seed;
    logic [5:0]             take_bin;
    logic [2:0]             take_pair;
    logic [4:0]             take_shift;
    logic [3:0]             take_step;

    // Edge-0 registers
    logic [LANES-1:0]       lane_valid;
    logic [LANES-1:0]       lane_masked;
    logic [LANES-1:0][3:0]  lane_element;
    logic [LANES-1:0][11:0] lane_x_i;
    logic [LANES-1:0][11:0] lane_x_q;
    logic                   beat_start;
    logic                   beat_first;
    logic                   beat_update;
    logic [5:0]             beat_bin;
    logic [4:0]             beat_shift;
    logic [3:0]             beat_step;
    logic [15:0]            sum_i;
    logic [15:0]            sum_q;
    logic                   power_valid;
    logic                   power_seed;

    // Lane outputs
    logic [LANES-1:0]       lane_read_enable;
    logic [LANES-1:0][1:0]  lane_read_bank;
    logic [LANES-1:0][7:0]  lane_read_address;
    logic [LANES-1:0][1:0]  lane_read_select;
    logic [LANES-1:0][63:0] lane_read_data;
    logic [LANES-1:0][5:0]  lane_exponent_bin;
    logic [LANES-1:0][4:0]  lane_exponent;
    logic [LANES-1:0]       lane_write_enable;
    logic [LANES-1:0][1:0]  lane_write_bank;
    logic [LANES-1:0][7:0]  lane_write_address;
    logic [LANES-1:0][63:0] lane_write_data;
    logic [LANES-1:0]       lane_tap_valid;
    logic [LANES-1:0][3:0]  lane_tap_element;
    logic [LANES-1:0][5:0]  lane_tap_bin;
    logic [LANES-1:0][15:0] lane_tap_i;
    logic [LANES-1:0][15:0] lane_tap_q;
    logic [LANES-1:0]       lane_saturated;

    // Bank requests
    logic [3:0]             bank_read_enable;
    logic [3:0][7:0]        bank_read_address;
    logic [3:0]             bank_write_enable;
    logic [3:0][7:0]        bank_write_address;
    logic [3:0][63:0]       bank_write_data;
    logic [3:0][63:0]       bank_read_data;

    // Scan chains are stitched in the layout
    logic                   unused_scan;

    assign scan_out = 9'd0;
    assign unused_scan = ^scan_in;

    // Core reset
    hatysa_reset_sync u_reset_sync (
        .clk      (clk),
        .rst_n_in (rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    // Register ring and crossing
    hatysa_ring_node u_ring_node (
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .core_rst_n    (core_rst_n),
        .test_mode     (test_mode),
        .test_enable   (scan_en),
        .ring_in_data  (ring_in_data),
        .ring_in_frame (ring_in_frame),
        .ring_out_data (ring_out_data),
        .ring_out_frame(ring_out_frame),
        .config_image  (config_image),
        .image_toggle  (image_toggle),
        .ring_ready    (ring_ready),
        .core_request  (request),
        .status_hold   (status_hold),
        .status_toggle (status_toggle),
        .status_ack    (status_ack)
    );

    hatysa_core_config u_core_config (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .test_enable      (scan_en),
        .ring_image       (config_image),
        .ring_image_toggle(image_toggle),
        .ring_ready       (ring_ready),
        .pending_image    (pending_image),
        .image_copied     (image_copied),
        .request          (request),
        .status           (status),
        .status_hold      (status_hold),
        .status_toggle    (status_toggle),
        .ring_status_ack  (status_ack)
    );

    // Control and snapshot port
    assign accept = snap_valid & port_ready;

    hatysa_control u_control (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_enable  (scan_en),
        .accept       (accept),
        .snap_first   (snap_first),
        .pending_image(pending_image),
        .image_copied (image_copied),
        .lane_saturated(|lane_saturated),
        .take         (take),
        .load_element (load_element),
        .load_sum     (load_sum),
        .take_masked  (take_masked),
        .take_start   (take_start),
        .take_first   (take_first),
        .take_update  (take_update),
        .take_seed    (take_seed),
        .take_bin     (take_bin),
        .take_pair    (take_pair),
        .take_shift   (take_shift),
        .take_step    (take_step),
        .status       (status)
    );

    hatysa_snapshot_port #(
        .LANES(LANES)
    ) u_snapshot_port (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .snap_ready  (snap_ready),
        .port_ready  (port_ready),
        .snap_elem0_i(snap_elem0_i),
        .snap_elem0_q(snap_elem0_q),
        .snap_elem1_i(snap_elem1_i),
        .snap_elem1_q(snap_elem1_q),
        .snap_sum_i  (snap_sum_i),
        .snap_sum_q  (snap_sum_q),
        .take        (take),
        .load_element(load_element),
        .load_sum    (load_sum),
        .take_masked (take_masked),
        .take_start  (take_start),
        .take_first  (take_first),
        .take_update (take_update),
        .take_seed   (take_seed),
        .take_bin    (take_bin),
        .take_pair   (take_pair),
        .take_shift  (take_shift),
        .take_step   (take_step),
        .lane_valid  (lane_valid),
        .lane_masked (lane_masked),
        .lane_element(lane_element),
        .lane_x_i    (lane_x_i),
        .lane_x_q    (lane_x_q),
        .beat_start  (beat_start),
        .beat_first  (beat_first),
        .beat_update (beat_update),
        .beat_bin    (beat_bin),
        .beat_shift  (beat_shift),
        .beat_step   (beat_step),
        .sum_i       (sum_i),
        .sum_q       (sum_q),
        .power_valid (power_valid),
        .power_seed  (power_seed)
    );

    // Beam power
    hatysa_beam_power #(
        .LANES(LANES)
    ) u_beam_power (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .power_valid (power_valid),
        .power_seed  (power_seed),
        .power_bin   (beat_bin),
        .sum_i       (sum_i),
        .sum_q       (sum_q),
        .exponent_bin(lane_exponent_bin),
        .exponent    (lane_exponent)
    );

    // Lanes
    hatysa_lane u_lane_0 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_enable  (scan_en),
        .beat_valid   (lane_valid[0]),
        .beat_masked  (lane_masked[0]),
        .beat_start   (beat_start),
        .beat_first   (beat_first),
        .beat_update  (beat_update),
        .beat_element (lane_element[0]),
        .beat_bin     (beat_bin),
        .beat_shift   (beat_shift),
        .beat_step    (beat_step),
        .x_i          (lane_x_i[0]),
        .x_q          (lane_x_q[0]),
        .s_i          (sum_i),
        .s_q          (sum_q),
        .read_enable  (lane_read_enable[0]),
        .read_bank    (lane_read_bank[0]),
        .read_address (lane_read_address[0]),
        .read_select  (lane_read_select[0]),
        .read_data    (lane_read_data[0]),
        .exponent_bin (lane_exponent_bin[0]),
        .exponent     (lane_exponent[0]),
        .write_enable (lane_write_enable[0]),
        .write_bank   (lane_write_bank[0]),
        .write_address(lane_write_address[0]),
        .write_data   (lane_write_data[0]),
        .tap_valid    (lane_tap_valid[0]),
        .tap_element  (lane_tap_element[0]),
        .tap_bin      (lane_tap_bin[0]),
        .tap_i        (lane_tap_i[0]),
        .tap_q        (lane_tap_q[0]),
        .saturated    (lane_saturated[0])
    );

    if (LANES == 2) begin : gen_lane_1

        logic [2:0] unused_bank_bits;

        // The tap port frames on lane 0 alone, so lane 1's element, bin and
        // block flags are needed only for its writes.
        hatysa_lane u_lane_1 (
            .clk          (clk),
            .rst_n        (core_rst_n),
            .test_enable  (scan_en),
            .beat_valid   (lane_valid[1]),
            .beat_masked  (lane_masked[1]),
            .beat_start   (beat_start),
            .beat_first   (beat_first),
            .beat_update  (beat_update),
            .beat_element (lane_element[1]),
            .beat_bin     (beat_bin),
            .beat_shift   (beat_shift),
            .beat_step    (beat_step),
            .x_i          (lane_x_i[1]),
            .x_q          (lane_x_q[1]),
            .s_i          (sum_i),
            .s_q          (sum_q),
            .read_enable  (lane_read_enable[1]),
            .read_bank    (lane_read_bank[1]),
            .read_address (lane_read_address[1]),
            .read_select  (lane_read_select[1]),
            .read_data    (lane_read_data[1]),
            .exponent_bin (lane_exponent_bin[1]),
            .exponent     (lane_exponent[1]),
            .write_enable (lane_write_enable[1]),
            .write_bank   (lane_write_bank[1]),
            .write_address(lane_write_address[1]),
            .write_data   (lane_write_data[1]),
            .tap_valid    (lane_tap_valid[1]),
            .tap_element  (lane_tap_element[1]),
            .tap_bin      (lane_tap_bin[1]),
            .tap_i        (lane_tap_i[1]),
            .tap_q        (lane_tap_q[1]),
            .saturated    (lane_saturated[1])
        );

        // Lane l owns banks l and l + 2, so bit 0 of its bank numbers is
        // always l and only bit 1 selects.
        for (genvar k = 0; k < 4; k++) begin : gen_bank_request
            assign bank_read_enable[k] = lane_read_enable[k % 2] & (lane_read_bank[k % 2][1] == k[1]);
            assign bank_read_address[k] = lane_read_address[k % 2];
            assign bank_write_enable[k] = lane_write_enable[k % 2] & (lane_write_bank[k % 2][1] == k[1]);
            assign bank_write_address[k] = lane_write_address[k % 2];
            assign bank_write_data[k] = lane_write_data[k % 2];
        end

        for (genvar l = 0; l < 2; l++) begin : gen_read_data
            assign lane_read_data[l] = lane_read_select[l][1] ? bank_read_data[l + 2] : bank_read_data[l];
        end

        assign unused_bank_bits = {lane_read_bank[0][0] ^ lane_read_bank[1][0],
                                   lane_write_bank[0][0] ^ lane_write_bank[1][0],
                                   lane_read_select[0][0] ^ lane_read_select[1][0]};

    end else begin : gen_one_lane

        for (genvar k = 0; k < 4; k++) begin : gen_bank_request
            assign bank_read_enable[k] = lane_read_enable[0] & (lane_read_bank[0] == 2'(k));
            assign bank_read_address[k] = lane_read_address[0];
            assign bank_write_enable[k] = lane_write_enable[0] & (lane_write_bank[0] == 2'(k));
            assign bank_write_address[k] = lane_write_address[0];
            assign bank_write_data[k] = lane_write_data[0];
        end

        assign lane_read_data[0] = bank_read_data[lane_read_select[0]];

    end

    // Banks
    hatysa_bank_port u_bank_0 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_enable  (scan_en),
        .read_enable  (bank_read_enable[0]),
        .read_address (bank_read_address[0]),
        .write_enable (bank_write_enable[0]),
        .write_address(bank_write_address[0]),
        .write_data   (bank_write_data[0]),
        .read_data    (bank_read_data[0])
    );

    hatysa_bank_port u_bank_1 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_enable  (scan_en),
        .read_enable  (bank_read_enable[1]),
        .read_address (bank_read_address[1]),
        .write_enable (bank_write_enable[1]),
        .write_address(bank_write_address[1]),
        .write_data   (bank_write_data[1]),
        .read_data    (bank_read_data[1])
    );

    hatysa_bank_port u_bank_2 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_enable  (scan_en),
        .read_enable  (bank_read_enable[2]),
        .read_address (bank_read_address[2]),
        .write_enable (bank_write_enable[2]),
        .write_address(bank_write_address[2]),
        .write_data   (bank_write_data[2]),
        .read_data    (bank_read_data[2])
    );

    hatysa_bank_port u_bank_3 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_enable  (scan_en),
        .read_enable  (bank_read_enable[3]),
        .read_address (bank_read_address[3]),
        .write_enable (bank_write_enable[3]),
        .write_address(bank_write_address[3]),
        .write_data   (bank_write_data[3]),
        .read_data    (bank_read_data[3])
    );

    // Tap output
    hatysa_tap_port #(
        .LANES(LANES)
    ) u_tap_port (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_enable     (scan_en),
        .lane_tap_valid  (lane_tap_valid),
        .lane_tap_element(lane_tap_element),
        .lane_tap_bin    (lane_tap_bin),
        .lane_tap_i      (lane_tap_i),
        .lane_tap_q      (lane_tap_q),
        .tap_valid       (tap_valid),
        .tap_first       (tap_first),
        .tap_elem0_i     (tap_elem0_i),
        .tap_elem0_q     (tap_elem0_q),
        .tap_elem1_i     (tap_elem1_i),
        .tap_elem1_q     (tap_elem1_q)
    );

endmodule
