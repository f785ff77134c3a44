// Reference model of the engine as seen at its ports, for the top-level testbench
package hatysa_eq_ref_pkg;

  typedef struct packed {
    logic [15:0] mask;
    logic [5:0]  integration;
    logic [3:0]  step;
    logic [4:0]  shift;
    logic        start;
  } image_t;

  typedef struct packed {
    logic [15:0] updates;
    logic [5:0]  unused;
    logic        saturated;
    logic [5:0]  block;
    logic        framing_error;
    logic        starting;
    logic        running;
  } status_t;

  typedef struct {
    bit first;
    int x0_i;
    int x0_q;
    int x1_i;
    int x1_q;
    int sum_i;
    int sum_q;
  } beat_t;

  typedef struct {
    longint accept_edge;
    int     bin;
    int     pair;
    bit     first;
    int     tap0_i;
    int     tap0_q;
    int     tap1_i;
    int     tap1_q;
  } taps_t;

  typedef enum int {
    STOPPED,
    STARTING,
    RUNNING
  } engine_t;

  typedef enum int {
    BLOCK_DROPPED,
    BLOCK_START,
    BLOCK_INTEGRATION
  } block_kind_t;

  localparam int BEATS = 512;
  localparam int BINS = 64;
  localparam int ELEMENTS = 16;
  localparam int EXPONENT_REFERENCE = 11;
  localparam int UNITY = 16384;
  localparam int PRODUCT_FLAG_EDGE = 8;
  localparam int TAP_FLAG_EDGE = 11;

  function automatic image_t make_image(bit start, int shift, int step, int length, int mask);
    image_t image;
    image.start = start;
    image.shift = 5'(shift);
    image.step = 4'(step);
    image.integration = 6'(length - 1);
    image.mask = 16'(mask);
    return image;
  endfunction

  function automatic longint saturate16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  // floor((value + 2^(amount-1)) / 2^amount), no rounding term for amount 0
  function automatic longint round_shift(longint value, int amount);
    longint half;
    half = (amount > 0) ? (longint'(1) <<< (amount - 1)) : longint'(0);
    return (value + half) >>> amount;
  endfunction

  // x = value / 2^amount saturates at 32767.5 and up, and anywhere below -32768. The negative side is
  // tested before rounding, so x in [-32768.5, -32768) counts although it rounds to -32768.
  function automatic bit scale_saturates(longint value, int amount);
    return round_shift(value, amount) > 32767 || (value >>> amount) < -32768;
  endfunction

  function automatic int leading_one(longint value);
    for (int bit_index = 40; bit_index >= 0; bit_index--) begin
      if (value[bit_index]) begin
        return bit_index;
      end
    end
    return -1;
  endfunction

  class hatysa_eq_ref;

    // configuration as the core holds it
    image_t  pending;
    bit      restart;
    engine_t engine;

    // framing
    bit     in_frame;
    int     beat_index;
    longint drop_until;

    // current block and integration
    block_kind_t kind;
    image_t      active;
    bit          integration_open;
    int          block_count;
    bit          block_first;
    bit          block_update;
    // Elements masked at the start block or unmasked at an integration's first block, until a first block completes.
    // The flags change no result: a masked element's word is written with zeros on start and update blocks, so every
    // element reads the tap that the filter bank holds. They mark cases for the testbench's coverage.
    logic [15:0] fresh;
    bit          seed_pending;

    // beam power per bin
    longint power[BINS];
    int     exponent[BINS];

    // memory words per element and bin
    int tap_i[ELEMENTS][BINS];
    int tap_q[ELEMENTS][BINS];
    int cross_i[ELEMENTS][BINS];
    int cross_q[ELEMENTS][BINS];
    bit word_known[ELEMENTS][BINS];

    // the sum is taken from the first beat of a bin only
    int current_sum_i;
    int current_sum_q;

    // status
    bit framing_error;
    int updates;

    // Saturation flag as setting and clearing edges. A beat sets or clears it
    // some edges after its accept edge, so the flag is worked out for a given edge.
    longint beat_edge;
    longint flag_set;
    longint flag_clear;
    longint sets_ahead[$];
    longint clears_ahead[$];

    // counts for the testbench's own coverage
    int start_blocks;
    int update_blocks;
    int integration_blocks;
    int dropped_beats;
    int framing_errors;
    int increments_positive;
    int increments_negative;
    int product_saturations;
    int cross_saturations;
    int tap_saturations;
    int low_tap_saturations[4];
    int unknown_reads;
    int residual_overflows;
    int seeds;

    function new();
      clear_counts();
      core_reset();
    endfunction

    function void clear_counts();
      start_blocks = 0;
      update_blocks = 0;
      integration_blocks = 0;
      dropped_beats = 0;
      framing_errors = 0;
      increments_positive = 0;
      increments_negative = 0;
      product_saturations = 0;
      cross_saturations = 0;
      tap_saturations = 0;
      for (int index = 0; index < 4; index++) begin
        low_tap_saturations[index] = 0;
      end
      unknown_reads = 0;
      residual_overflows = 0;
      seeds = 0;
    endfunction

    // Memory keeps its contents through a core reset, but nothing may read them before a start block.
    function void core_reset();
      pending = '0;
      restart = 0;
      engine = STOPPED;
      in_frame = 0;
      beat_index = 0;
      drop_until = -1000;
      kind = BLOCK_DROPPED;
      active = '0;
      integration_open = 0;
      block_count = 0;
      block_first = 0;
      block_update = 0;
      fresh = '0;
      seed_pending = 0;
      framing_error = 0;
      updates = 0;
      flag_set = -1;
      flag_clear = -1;
      sets_ahead.delete();
      clears_ahead.delete();
      for (int bin = 0; bin < BINS; bin++) begin
        power[bin] = 0;
        exponent[bin] = 0;
        for (int element = 0; element < ELEMENTS; element++) begin
          word_known[element][bin] = 0;
        end
      end
    endfunction

    function void copy_image(image_t image);
      pending = image;
      if (!image.start) begin
        restart = 1;
      end
    endfunction

    function void begin_block();
      if (!pending.start) begin
        engine = STOPPED;
        kind = BLOCK_DROPPED;
        integration_open = 0;
        block_count = 0;
        return;
      end

      if (engine != RUNNING || restart) begin
        kind = BLOCK_START;
        active = pending;
        restart = 0;
        engine = STARTING;
        fresh = pending.mask;
        framing_error = 0;
        seed_pending = 1;
        updates = 0;
        clears_ahead.push_back(beat_edge + 1);
        integration_open = 0;
        block_count = 0;
        start_blocks++;
        return;
      end

      kind = BLOCK_INTEGRATION;
      if (!integration_open) begin
        fresh = fresh | (active.mask & ~pending.mask);
        active = pending;
        integration_open = 1;
        block_count = 0;
      end
      block_first = (block_count == 0);
      block_update = (block_count == int'(active.integration));
      integration_blocks++;
    endfunction

    function void end_block();
      case (kind)
        BLOCK_START: begin
          engine = RUNNING;
          integration_open = 0;
          block_count = 0;
        end
        BLOCK_INTEGRATION: begin
          if (block_first) begin
            fresh = '0;
            seed_pending = 0;
          end
          if (block_update) begin
            updates = (updates + 1) % 65536;
            integration_open = 0;
            block_count = 0;
            update_blocks++;
          end else begin
            block_count++;
          end
        end
        default: begin
        end
      endcase
    endfunction

    function void update_power(int bin, int sum_i, int sum_q);
      longint square;
      longint level;
      int     top;
      square = (longint'(sum_i) * sum_i + longint'(sum_q) * sum_q) >>> 9;
      if (seed_pending) begin
        power[bin] = square;
        seeds++;
      end else begin
        power[bin] = power[bin] + ((square - power[bin]) >>> 3);
      end
      level = power[bin];
      top = leading_one(level);
      exponent[bin] = (top > EXPONENT_REFERENCE) ? top - EXPONENT_REFERENCE : 0;
    endfunction

    function void start_lane(int element, int bin, output int out_i, output int out_q);
      if (active.mask[element]) begin
        // a masked element's word gets the zero tap that the tap port sends for it
        tap_i[element][bin] = 0;
        tap_q[element][bin] = 0;
        cross_i[element][bin] = 0;
        cross_q[element][bin] = 0;
        word_known[element][bin] = 1;
        out_i = 0;
        out_q = 0;
        return;
      end
      tap_i[element][bin] = UNITY;
      tap_q[element][bin] = 0;
      cross_i[element][bin] = 0;
      cross_q[element][bin] = 0;
      word_known[element][bin] = 1;
      out_i = UNITY;
      out_q = 0;
    endfunction

    function void integration_lane(int element, int bin, int x_i, int x_q, int sum_i, int sum_q,
                                   output int out_i, output int out_q);
      longint w_i, w_q, c_i, c_q;
      longint own_i, own_q, residual_i, residual_q;
      longint product_i, product_q, scaled_i, scaled_q;
      longint next_i, next_q, increment_i, increment_q, new_i, new_q;
      int     total_shift;

      out_i = 0;
      out_q = 0;
      if (active.mask[element]) begin
        // an update block writes a masked element's word with the zero tap that the tap port sends for it
        if (block_update) begin
          tap_i[element][bin] = 0;
          tap_q[element][bin] = 0;
          cross_i[element][bin] = 0;
          cross_q[element][bin] = 0;
          word_known[element][bin] = 1;
        end
        return;
      end

      // read the word, whose tap is the one the tap port sent last
      if (!word_known[element][bin]) begin
        unknown_reads++;
      end
      w_i = tap_i[element][bin];
      w_q = tap_q[element][bin];
      if (block_first) begin
        c_i = 0;
        c_q = 0;
      end else begin
        c_i = cross_i[element][bin];
        c_q = cross_q[element][bin];
      end

      // own contribution and residual
      own_i = w_i * x_i + w_q * x_q;
      own_q = w_i * x_q - w_q * x_i;
      residual_i = ((longint'(sum_i) <<< 14) - own_i) >>> 14;
      residual_q = ((longint'(sum_q) <<< 14) - own_q) >>> 14;
      if (residual_i > 131071 || residual_i < -131072 || residual_q > 131071 || residual_q < -131072) begin
        residual_overflows++;
      end

      // product, scaling and accumulation
      product_i = x_i * residual_i + x_q * residual_q;
      product_q = x_q * residual_i - x_i * residual_q;
      scaled_i = round_shift(product_i, active.shift);
      scaled_q = round_shift(product_q, active.shift);
      if (scale_saturates(product_i, active.shift) || scale_saturates(product_q, active.shift)) begin
        product_saturations++;
        sets_ahead.push_back(beat_edge + PRODUCT_FLAG_EDGE);
      end
      scaled_i = saturate16(scaled_i);
      scaled_q = saturate16(scaled_q);
      next_i = c_i + scaled_i;
      next_q = c_q + scaled_q;
      if (next_i != saturate16(next_i) || next_q != saturate16(next_q)) begin
        cross_saturations++;
      end
      next_i = saturate16(next_i);
      next_q = saturate16(next_q);

      // tap update
      if (block_update) begin
        total_shift = int'(active.step) + exponent[bin];
        if (total_shift > 31) begin
          total_shift = 31;
        end
        increment_i = round_shift(next_i, total_shift);
        increment_q = round_shift(next_q, total_shift);
        if (increment_i > 0 || increment_q > 0) begin
          increments_positive++;
        end
        if (increment_i < 0 || increment_q < 0) begin
          increments_negative++;
        end
        new_i = w_i + increment_i;
        new_q = w_q + increment_q;
        if (new_i != saturate16(new_i) || new_q != saturate16(new_q)) begin
          tap_saturations++;
          sets_ahead.push_back(beat_edge + TAP_FLAG_EDGE);
        end
        if (new_i < -32768) begin
          low_tap_saturations[2 * (element % 2)]++;
        end
        if (new_q < -32768) begin
          low_tap_saturations[2 * (element % 2) + 1]++;
        end
        new_i = saturate16(new_i);
        new_q = saturate16(new_q);
        tap_i[element][bin] = int'(new_i);
        tap_q[element][bin] = int'(new_q);
        cross_i[element][bin] = 0;
        cross_q[element][bin] = 0;
        out_i = int'(new_i);
        out_q = int'(new_q);
      end else begin
        tap_i[element][bin] = int'(w_i);
        tap_q[element][bin] = int'(w_q);
        cross_i[element][bin] = int'(next_i);
        cross_q[element][bin] = int'(next_q);
      end
      word_known[element][bin] = 1;
    endfunction

    // One accepted beat. Returns 1 when the beat puts taps on the tap port.
    function bit accept(beat_t beat, longint accept_edge, output taps_t taps);
      int bin;
      int pair;
      bit sends;

      beat_edge = accept_edge;
      taps.accept_edge = accept_edge;
      taps.bin = 0;
      taps.pair = 0;
      taps.first = 0;
      taps.tap0_i = 0;
      taps.tap0_q = 0;
      taps.tap1_i = 0;
      taps.tap1_q = 0;

      // framing
      if (!in_frame) begin
        if (!beat.first || accept_edge <= drop_until) begin
          dropped_beats++;
          return 0;
        end
        in_frame = 1;
        beat_index = 0;
      end else if (beat.first != (beat_index == 0)) begin
        framing_error = 1;
        framing_errors++;
        in_frame = 0;
        drop_until = accept_edge + 16;
        integration_open = 0;
        block_count = 0;
        kind = BLOCK_DROPPED;
        dropped_beats++;
        return 0;
      end

      if (beat_index == 0) begin
        begin_block();
      end
      bin = beat_index / 8;
      pair = beat_index % 8;
      taps.first = (beat_index == 0);
      taps.bin = bin;
      taps.pair = pair;
      if (pair == 0) begin
        current_sum_i = beat.sum_i;
        current_sum_q = beat.sum_q;
      end

      sends = 0;
      case (kind)
        BLOCK_START: begin
          start_lane(2 * pair, bin, taps.tap0_i, taps.tap0_q);
          start_lane(2 * pair + 1, bin, taps.tap1_i, taps.tap1_q);
          sends = 1;
        end
        BLOCK_INTEGRATION: begin
          if (pair == 0) begin
            update_power(bin, current_sum_i, current_sum_q);
          end
          integration_lane(2 * pair, bin, beat.x0_i, beat.x0_q, current_sum_i, current_sum_q, taps.tap0_i, taps.tap0_q);
          integration_lane(2 * pair + 1, bin, beat.x1_i, beat.x1_q, current_sum_i, current_sum_q, taps.tap1_i, taps.tap1_q);
          sends = block_update;
        end
        default: begin
          dropped_beats++;
        end
      endcase

      beat_index++;
      if (beat_index == BEATS) begin
        end_block();
        beat_index = 0;
      end
      return sends;
    endfunction

    // A set on the edge of a clear is lost, so the flag is 1 when its latest set comes after its latest clear.
    function bit saturated_at(longint clock_edge);
      for (int index = sets_ahead.size() - 1; index >= 0; index--) begin
        if (sets_ahead[index] <= clock_edge) begin
          if (sets_ahead[index] > flag_set) begin
            flag_set = sets_ahead[index];
          end
          sets_ahead.delete(index);
        end
      end
      for (int index = clears_ahead.size() - 1; index >= 0; index--) begin
        if (clears_ahead[index] <= clock_edge) begin
          if (clears_ahead[index] > flag_clear) begin
            flag_clear = clears_ahead[index];
          end
          clears_ahead.delete(index);
        end
      end
      return flag_set > flag_clear;
    endfunction

    // Status as loaded into the ring after rising edge `clock_edge`, with a mask of the bits that are defined at this point
    function void status(longint clock_edge, output status_t value, output status_t known);
      value = '0;
      known = '1;
      value.running = (engine == RUNNING);
      value.starting = (engine == STARTING);
      if (engine == STOPPED && pending.start) begin
        known.starting = 0;
      end
      if (engine == RUNNING && restart && pending.start) begin
        known.starting = 0;
      end
      value.framing_error = framing_error;
      value.block = 6'(block_count);
      if (engine != RUNNING || (in_frame && beat_index != 0)) begin
        known.block = 0;
      end
      value.updates = 16'(updates);
      value.saturated = saturated_at(clock_edge);
    endfunction

    function bit mid_block();
      return in_frame && beat_index != 0;
    endfunction

  endclass

endpackage
