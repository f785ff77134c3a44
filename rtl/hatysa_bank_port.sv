// Bank port: SRAM access, read register and write hold
//
// A read request from the lane goes straight to the SRAM, which latches it at
// edge 1, and the word is captured in the read register here at edge 2. A
// write normally reaches the SRAM on the edge after the lane registers it. If
// a read of this bank takes that edge, we park the write in the hold register
// and send it one edge later. Reads of one bank are at least two cycles
// apart and so are writes, so the edge after a conflict is always free.
module hatysa_bank_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic        read_issued;
    logic        conflict;
    logic        held_valid;
    logic [7:0]  held_address;
    logic [63:0] held_data;
    logic        hold_clk;
    logic        read_clk;
    logic        sram_enable;
    logic        sram_write;
    logic [7:0]  sram_address;
    logic [63:0] sram_write_data;
    logic [63:0] sram_read_data;

    // Write hold
    assign conflict = write_enable & read_enable;

    hatysa_clock_gate u_hold_gate (
        .clk        (clk),
        .enable     (conflict),
        .test_enable(test_enable),
        .gated_clk  (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        held_address <= write_address;
        held_data <= write_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            read_issued <= 1'b0;
        end else begin
            held_valid <= conflict;
            read_issued <= read_enable;
        end
    end

    // SRAM access
    assign sram_enable = read_enable | write_enable | held_valid;
    assign sram_write = (write_enable & ~read_enable) | held_valid;
    assign sram_address = read_enable ? read_address : (held_valid ? held_address : write_address);
    assign sram_write_data = held_valid ? held_data : write_data;

    hatysa_sram u_sram (
        .clk         (clk),
        .enable      (sram_enable),
        .write_enable(sram_write),
        .read_enable (read_enable),
        .address     (sram_address),
        .write_data  (sram_write_data),
        .read_data   (sram_read_data)
    );

    // Read register
    hatysa_clock_gate u_read_gate (
        .clk        (clk),
        .enable     (read_issued),
        .test_enable(test_enable),
        .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= sram_read_data;
    end

    // The held write must find the bank free. The check waits for a known
    // held_valid, so that flops still unknown before the first reset edge
    // raise no error.
    always @(posedge clk) begin
        held_write_alone : assert (held_valid !== 1'b1 || (!read_enable && !write_enable));
    end

endmodule
