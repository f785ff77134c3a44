// Behavioural register-ring node, used as a second node in a chain and as the expected form of the design's own node
module hatysa_ring_node_model (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        in_data,
    input  logic        in_frame,
    input  logic [31:0] status,
    input  logic [31:0] status_known,
    output logic        out_data,
    output logic        out_known,
    output logic        out_frame,
    output logic [31:0] image,
    output logic        loaded,
    output logic        load_pulse,
    output logic [31:0] load_status,
    output logic [31:0] load_known
);

    logic [1:0]  reset_sync;
    logic [31:0] shift_data;
    logic [31:0] shift_known;

    // reset released through two flops
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            reset_sync <= 2'b00;
        end else begin
            reset_sync <= {reset_sync[0], 1'b1};
        end
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            shift_data <= '0;
            shift_known <= '1;
            out_data <= 1'b0;
            out_known <= 1'b1;
            out_frame <= 1'b0;
            loaded <= 1'b0;
            load_pulse <= 1'b0;
        end else if (!reset_sync[1]) begin
            shift_data <= '0;
            shift_known <= '1;
            out_data <= 1'b0;
            out_known <= 1'b1;
            out_frame <= 1'b0;
            loaded <= 1'b0;
            load_pulse <= 1'b0;
        end else begin
            out_data <= shift_data[0];
            out_known <= shift_known[0];
            out_frame <= in_frame;
            load_pulse <= in_frame;
            if (in_frame) begin
                image <= shift_data;
                loaded <= 1'b1;
                shift_data <= status;
                shift_known <= status_known;
                load_status <= status;
                load_known <= status_known;
            end else begin
                shift_data <= {in_data, shift_data[31:1]};
                shift_known <= {1'b1, shift_known[31:1]};
            end
        end
    end

endmodule
