// Configuration images, status words and lane arithmetic for the reset-order and cut-block bench
package hatysa_eq_order_pkg;

    localparam int BEATS = 512;
    localparam int BINS = 64;
    localparam int ELEMENTS = 16;
    localparam int UNITY = 16384;

    typedef enum int {
        KIND_DROPPED,
        KIND_START,
        KIND_INTEGRATION
    } block_kind_t;

    // settings that a block runs under
    typedef struct {
        block_kind_t kind;
        bit          first;
        bit          update;
        int          shift;
        int          step;
        int          mask;
    } block_plan_t;

    typedef struct {
        longint accept_edge;
        int     bin;
        int     pair;
        bit     first;
        int     tap_i[2];
        int     tap_q[2];
    } expected_taps_t;

    function automatic logic [31:0] make_image(bit start, int shift, int step, int blocks, int mask);
        logic [31:0] image;
        image[0] = start;
        image[5:1] = 5'(shift);
        image[9:6] = 4'(step);
        image[15:10] = 6'(blocks - 1);
        image[31:16] = 16'(mask);
        return image;
    endfunction

    function automatic logic [31:0] make_status(bit running, bit starting, int block, int updates);
        logic [31:0] status;
        status = '0;
        status[0] = running;
        status[1] = starting;
        status[8:3] = 6'(block);
        status[31:16] = 16'(updates);
        return status;
    endfunction

    function automatic longint sat16(longint value);
        if (value > 32767) begin
            return 32767;
        end
        if (value < -32768) begin
            return -32768;
        end
        return value;
    endfunction

    // floor((value + 2^(amount-1)) / 2^amount), with no rounding term for amount 0
    function automatic longint round_shift(longint value, int amount);
        longint half;
        half = (amount > 0) ? (longint'(1) <<< (amount - 1)) : longint'(0);
        return (value + half) >>> amount;
    endfunction

    // Own contribution, residual, product, scaling and accumulation of one element and bin
    function automatic void accumulate(input int w_i, input int w_q, input int c_i, input int c_q,
                                       input int x_i, input int x_q, input int s_i, input int s_q, input int shift,
                                       output int next_i, output int next_q);
        longint own_i;
        longint own_q;
        longint residual_i;
        longint residual_q;
        longint product_i;
        longint product_q;
        own_i = longint'(w_i) * x_i + longint'(w_q) * x_q;
        own_q = longint'(w_i) * x_q - longint'(w_q) * x_i;
        residual_i = ((longint'(s_i) <<< 14) - own_i) >>> 14;
        residual_q = ((longint'(s_q) <<< 14) - own_q) >>> 14;
        product_i = x_i * residual_i + x_q * residual_q;
        product_q = x_q * residual_i - x_i * residual_q;
        next_i = int'(sat16(c_i + sat16(round_shift(product_i, shift))));
        next_q = int'(sat16(c_q + sat16(round_shift(product_q, shift))));
    endfunction

    // Tap update with n = min(step + e_b, 31)
    function automatic int updated_tap(int tap, int accumulated, int step, int exponent);
        int total;
        total = step + exponent;
        if (total > 31) begin
            total = 31;
        end
        return int'(sat16(longint'(tap) + round_shift(accumulated, total)));
    endfunction

endpackage
