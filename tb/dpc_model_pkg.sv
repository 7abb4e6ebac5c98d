// Reference model of the correction filter, the LMS engine and the coefficient store.
package dpc_model_pkg;

  // SIZES
  localparam int LANES = 8;
  localparam int PHASES = 4;
  localparam int MAX_TAPS = 4;
  localparam int MAX_COEFS = PHASES * MAX_TAPS;
  localparam int SEGMENT_WORDS = 256;
  localparam int SEGMENT_SAMPLES = 2048;
  localparam int WINDOW_CYCLES = 258;
  localparam int FB_WORDS = 256;
  localparam int SET_COUNT = 64;
  localparam int FILTER_LATENCY = 5;
  localparam int SET_CHANGE_CYCLES = 8;
  localparam int SET_CHANGE_WAIT = 3;
  localparam int MAX_STEP = 39;
  localparam int GAIN_ONE = 32768;
  localparam logic [31:0] ID_BASE = 32'h4E44_0000;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_INTERVAL = 8'h08;
  localparam logic [7:0] REG_FB_DELAY = 8'h0C;
  localparam logic [7:0] REG_OFFSET = 8'h10;
  localparam logic [7:0] REG_DECIM = 8'h14;
  localparam logic [7:0] REG_STEP = 8'h18;
  localparam logic [7:0] REG_COEF_INDEX = 8'h1C;
  localparam logic [7:0] REG_COEF_CMD = 8'h20;
  localparam logic [7:0] REG_STATUS = 8'h24;
  localparam logic [7:0] REG_VOID_CAUSE = 8'h28;
  localparam logic [7:0] REG_COEF_WORD0 = 8'h40;

  // SATURATION FIELDS
  localparam int CTRL_SAT_CLEAR = 4;
  localparam int STATUS_SATURATED = 3;

  // VOID CAUSES
  localparam int CAUSE_TX_GAP = 1;
  localparam int CAUSE_COUNT = 2;
  localparam int CAUSE_SET_CHANGE = 4;
  localparam int CAUSE_INDEX = 8;

  // ARITHMETIC
  function automatic longint clamp(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic longint wrap(longint value, int bits);
    longint modulus;
    longint result;
    modulus = longint'(1) <<< bits;
    result = value & (modulus - 1);
    if (result >= (modulus >>> 1)) begin
      result = result - modulus;
    end
    return result;
  endfunction

  function automatic longint sample_of(logic [127:0] word, int lane);
    logic signed [15:0] value;
    value = word[16*lane +: 16];
    return longint'(value);
  endfunction

  // Upper 12 bits of a sample, x[15:4] as a signed number.
  function automatic longint upper12(longint value);
    return value >>> 4;
  endfunction

  function automatic longint coef_field(logic [159:0] coef, int taps, int phase, int tap);
    logic signed [9:0] value;
    value = coef[10*(phase*taps + tap) +: 10];
    return longint'(value);
  endfunction

  function automatic int window_count(int decim);
    return 2063 / decim + 1;
  endfunction

  function automatic int engine_cycles(int decim, int taps);
    return 2 * window_count(decim) + 4 * taps + 8;
  endfunction

  function automatic int feedback_delay(int fb_delay, int decim, int k);
    return fb_delay + (decim * k) / 8;
  endfunction

  function automatic int effective_step(int step);
    return (step > MAX_STEP) ? MAX_STEP : step;
  endfunction

  function automatic bit decim_valid(int decim);
    return (decim % 2 == 1) && (decim >= 9);
  endfunction

  // FILTER
  // Rounded sum of one lane before it is clamped. The history word previous is zero after an invalid cycle or a reset.
  function automatic longint rounded_sum(logic [127:0] data, logic [127:0] previous, logic [159:0] coef, int taps, int lane);
    longint x;
    longint h;
    longint corr;
    x = sample_of(data, lane);
    corr = 0;
    for (int k = 0; k < taps; k++) begin
      if (lane >= k) begin
        h = upper12(sample_of(data, lane - k));
      end else begin
        h = upper12(sample_of(previous, LANES + lane - k));
      end
      corr = corr + coef_field(coef, taps, lane % PHASES, k) * h;
    end
    return (256 * x + corr + 128) >>> 8;
  endfunction

  // One cycle of the correction filter.
  function automatic logic [127:0] filter_word(logic [127:0] data, logic [127:0] previous, logic [159:0] coef, int taps);
    logic [127:0] result;
    result = '0;
    for (int i = 0; i < LANES; i++) begin
      result[16*i +: 16] = 16'(clamp(rounded_sum(data, previous, coef, taps, i), 16));
    end
    return result;
  endfunction

  // Lanes whose rounded sum lies outside -32768 to 32767 and is clamped, one bit per lane.
  function automatic logic [7:0] filter_clips(logic [127:0] data, logic [127:0] previous, logic [159:0] coef, int taps);
    logic [7:0] clips;
    longint value;
    for (int i = 0; i < LANES; i++) begin
      value = rounded_sum(data, previous, coef, taps, i);
      clips[i] = value != clamp(value, 16);
    end
    return clips;
  endfunction

  // Bits of a set word that a write-back defines: the unused bits of T = 2 are left out.
  function automatic logic [255:0] set_mask(int taps);
    logic [255:0] mask;
    mask = '1;
    if (taps == 2) begin
      mask[239:160] = '0;
    end
    return mask;
  endfunction

  // RANDOM NUMBERS
  // Own generator, so a run depends only on its seed and not on the simulator's stream.
  class dpc_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0) begin
        state = 64'h1;
      end
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int low, int high);
      logic [63:0] value;
      value = next();
      return low + int'(value % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // COEFFICIENT SET
  class dpc_set;
    int index;
    int gain;
    longint coef [MAX_COEFS];   // c(p,k) at p*MAX_TAPS + k

    function new();
      clear();
    endfunction

    function void clear();
      index = 0;
      gain = 0;
      for (int j = 0; j < MAX_COEFS; j++) begin
        coef[j] = 0;
      end
    endfunction

    function void copy_from(dpc_set other);
      index = other.index;
      gain = other.gain;
      for (int j = 0; j < MAX_COEFS; j++) begin
        coef[j] = other.coef[j];
      end
    endfunction

    function longint get(int phase, int tap);
      return coef[phase*MAX_TAPS + tap];
    endfunction

    function void put(int phase, int tap, longint value);
      coef[phase*MAX_TAPS + tap] = value;
    endfunction

    // Load from the stored word: 20-bit fields, or 15-bit fields times 32 with four taps.
    function void load(logic [255:0] word, int taps, int set_index);
      logic signed [19:0] wide;
      logic signed [14:0] narrow;
      int j;
      clear();
      index = set_index;
      gain = int'(word[255:240]);
      for (int p = 0; p < PHASES; p++) begin
        for (int k = 0; k < taps; k++) begin
          j = p*taps + k;
          if (taps == 4) begin
            narrow = word[15*j +: 15];
            put(p, k, longint'(narrow) * 32);
          end else begin
            wide = word[20*j +: 20];
            put(p, k, longint'(wide));
          end
        end
      end
    endfunction

    // Word written back to the RAM, with the bits that the set does not define taken from previous.
    function logic [255:0] store(int taps, logic [255:0] previous);
      logic [255:0] word;
      logic [19:0] value;
      int j;
      word = previous;
      for (int p = 0; p < PHASES; p++) begin
        for (int k = 0; k < taps; k++) begin
          j = p*taps + k;
          value = 20'(get(p, k));
          if (taps == 4) begin
            word[15*j +: 15] = value[19:5];
          end else begin
            word[20*j +: 20] = value;
          end
        end
      end
      word[255:240] = 16'(gain);
      return word;
    endfunction

    // Filter coefficients a(p,k), the upper ten bits of c(p,k).
    function logic [159:0] filter_coef(int taps);
      logic [159:0] coef_bus;
      coef_bus = '0;
      for (int p = 0; p < PHASES; p++) begin
        for (int k = 0; k < taps; k++) begin
          coef_bus[10*(p*taps + k) +: 10] = 10'(get(p, k) >>> 10);
        end
      end
      return coef_bus;
    endfunction
  endclass

  // SEGMENT
  class dpc_segment;
    int number;
    longint start;
    int bank;
    int offset;
    int decim;
    int fb_delay;
    int step;
    int index;
    int gain;
    logic [127:0] tx_word [SEGMENT_WORDS];
    bit tx_gap;
    int fb_value [FB_WORDS];
    int count;
    bit set_change;
    bit closed;
    int aligned;
    longint acc [MAX_COEFS];   // acc(p,k) at p*MAX_TAPS + k

    function new(int segment_number, longint start_cycle, int segment_bank);
      number = segment_number;
      start = start_cycle;
      bank = segment_bank;
      tx_gap = 0;
      count = 0;
      set_change = 0;
      closed = 0;
      aligned = 0;
      for (int w = 0; w < SEGMENT_WORDS; w++) begin
        tx_word[w] = '0;
      end
      for (int k = 0; k < FB_WORDS; k++) begin
        fb_value[k] = 0;
      end
      for (int j = 0; j < MAX_COEFS; j++) begin
        acc[j] = 0;
      end
    endfunction

    function longint window_first();
      return start + fb_delay;
    endfunction

    function longint window_end();
      return start + fb_delay + WINDOW_CYCLES;
    endfunction

    function bit capturing(longint cycle);
      return cycle >= start && cycle < start + SEGMENT_WORDS;
    endfunction

    function bit window_open(longint cycle);
      return cycle >= window_first() && cycle < window_end();
    endfunction

    function void capture(longint cycle, bit valid, logic [127:0] data);
      if (capturing(cycle)) begin
        tx_word[cycle - start] = valid ? data : '0;
        if (!valid) begin
          tx_gap = 1;
        end
      end
    endfunction

    function void feedback(longint cycle, bit valid, logic [15:0] data);
      if (window_open(cycle) && valid) begin
        if (count < FB_WORDS) begin
          fb_value[count] = int'($signed(data));
        end
        count = count + 1;
      end
    endfunction

    function int expected_count();
      return window_count(decim);
    endfunction

    function int void_cause();
      int cause;
      cause = 0;
      if (tx_gap) begin
        cause = cause | CAUSE_TX_GAP;
      end
      if (count != expected_count()) begin
        cause = cause | CAUSE_COUNT;
      end
      if (set_change) begin
        cause = cause | CAUSE_SET_CHANGE;
      end
      return cause;
    endfunction

    function longint sample(int n);
      return sample_of(tx_word[n / LANES], n % LANES);
    endfunction

    // Number of samples that alignment uses, the lower bound of its length in pairs of cycles.
    function int aligned_count(int taps);
      int n;
      int total;
      total = 0;
      for (int k = 0; k < expected_count(); k++) begin
        n = offset + decim * k;
        if (n <= SEGMENT_SAMPLES - 1 && n >= taps - 1) begin
          total = total + 1;
        end
      end
      return total;
    endfunction

    // Alignment and accumulation of every feedback sample of the window.
    function void accumulate(int taps);
      int n;
      int phase;
      longint x;
      longint r;
      longint e;
      for (int j = 0; j < MAX_COEFS; j++) begin
        acc[j] = 0;
      end
      aligned = 0;
      for (int k = 0; k < expected_count(); k++) begin
        n = offset + decim * k;
        if (n > SEGMENT_SAMPLES - 1 || n < taps - 1) begin
          continue;
        end
        aligned = aligned + 1;
        phase = n % PHASES;
        x = sample(n);
        r = (longint'(gain) * x + 16384) >>> 15;
        e = wrap(r - longint'(fb_value[k]), 18);
        for (int t = 0; t < taps; t++) begin
          acc[phase*MAX_TAPS + t] = wrap(acc[phase*MAX_TAPS + t] + wrap(e * upper12(sample(n - t)), 30), 40);
        end
      end
    endfunction

    // Segment-end update of the active set into result.
    function void update(dpc_set active, dpc_set result, int taps);
      int shift;
      shift = effective_step(step);
      result.copy_from(active);
      for (int p = 0; p < PHASES; p++) begin
        for (int k = 0; k < taps; k++) begin
          result.put(p, k, clamp(active.get(p, k) + (acc[p*MAX_TAPS + k] >>> shift), 20));
        end
      end
    endfunction
  endclass

  // SATURATION FLAG
  // The values that STATUS.SATURATED may hold after each core edge, as a set (bit v for value v). A clear
  // whose take the bench cannot see is a window of edges. Inside it the flag is followed both as if the
  // take had not come yet and as if it had, so both values are accepted there and nowhere else.
  localparam int FLAG_HISTORY = 1024;

  class dpc_saturation;
    logic [1:0] untaken;         // values while the clear is still to come
    logic [1:0] taken;           // values once it has been taken
    bit         clearing;
    bit         take_optional;   // a reset may have dropped the request
    longint     clear_lo;
    longint     clear_hi;
    longint     last_request;
    longint     newest;
    logic [1:0] values [FLAG_HISTORY];

    function new();
      untaken = 2'b01;
      taken = 2'b00;
      clearing = 1'b0;
      take_optional = 1'b0;
      clear_lo = 0;
      clear_hi = 0;
      last_request = -1;
      newest = -1;
      for (int i = 0; i < FLAG_HISTORY; i++) begin
        values[i] = 2'b01;
      end
    endfunction

    // A request that the core takes on one edge from lo to hi. A second request joins the open window,
    // which then holds both takes.
    function void request(longint lo, longint hi, bit optional_take, longint sent);
      last_request = sent;
      if (clearing) begin
        clear_hi = (hi > clear_hi) ? hi : clear_hi;
        take_optional = take_optional || optional_take;
        return;
      end
      clearing = 1'b1;
      clear_lo = lo;
      clear_hi = hi;
      take_optional = optional_take;
    endfunction

    // The take came by edge last, seen through CFG_PENDING of a read that followed every request.
    function void taken_by(longint last, longint read_sent);
      if (clearing && last_request < read_sent && last < clear_hi) begin
        clear_hi = (last > clear_lo) ? last : clear_lo;
      end
    endfunction

    // A ring reset may drop a request that is not launched yet.
    function void drop_request();
      if (clearing) begin
        take_optional = 1'b1;
      end
    endfunction

    // One core edge. A clip that the bench cannot tell from its absence sets neither value for sure.
    function void step(longint edge_number, bit reset, bit clip, bit clip_unknown);
      if (reset) begin
        untaken = 2'b01;
        taken = 2'b00;
        clearing = 1'b0;
      end else begin
        // the clear and a clip on the same edge leave the flag set
        if (clearing && edge_number >= clear_lo && untaken != 2'b00) begin
          taken = taken | 2'b01;
        end
        if (clip) begin
          untaken = (untaken != 2'b00) ? 2'b10 : 2'b00;
          taken = (taken != 2'b00) ? 2'b10 : 2'b00;
        end else if (clip_unknown) begin
          untaken = (untaken != 2'b00) ? (untaken | 2'b10) : 2'b00;
          taken = (taken != 2'b00) ? (taken | 2'b10) : 2'b00;
        end
        if (clearing && edge_number >= clear_hi) begin
          untaken = take_optional ? (untaken | taken) : taken;
          taken = 2'b00;
          clearing = 1'b0;
        end
      end
      newest = edge_number;
      values[edge_number % FLAG_HISTORY] = untaken | taken;
    endfunction

    function logic [1:0] now();
      return untaken | taken;
    endfunction

    // Every value that the flag held on edges first to last.
    function logic [1:0] seen(longint first, longint last);
      logic [1:0] result;
      result = 2'b00;
      if (last > newest) begin
        last = newest;
      end
      if (first < newest - FLAG_HISTORY + 1) begin
        first = newest - FLAG_HISTORY + 1;
      end
      if (first < 0) begin
        first = 0;
      end
      for (longint e = first; e <= last; e++) begin
        result = result | values[e % FLAG_HISTORY];
      end
      return result;
    endfunction
  endclass

  // CORRECT_EN IN THE CORE
  // The values that the core's copy of CORRECT_EN may have held in each cycle (bit v for value v). While a
  // bundle that changes it is on its way, a cycle holds both values until dac_data or a set load shows the take.
  // The filter applies the copy of cycle c-2 to the samples of cycle c, so a segment that starts in cycle s is
  // void when the copy is 0 in any cycle from s-2 to s+255.
  localparam int CORRECTION_HISTORY = 4096;
  localparam int CORRECTION_LEAD = 2;

  localparam int CORRECTION_ON = 0;
  localparam int CORRECTION_OFF = 1;
  localparam int CORRECTION_UNKNOWN = 2;

  class dpc_correction;
    logic [1:0] values [CORRECTION_HISTORY];
    longint     newest;

    function new();
      newest = -1;
      for (int i = 0; i < CORRECTION_HISTORY; i++) begin
        values[i] = 2'b01;
      end
    endfunction

    function void record(longint cycle, logic [1:0] value);
      values[cycle % CORRECTION_HISTORY] = value;
      newest = cycle;
    endfunction

    function logic [1:0] at(longint cycle);
      if (cycle < 0 || cycle > newest || cycle <= newest - CORRECTION_HISTORY) begin
        return 2'b11;
      end
      return values[cycle % CORRECTION_HISTORY];
    endfunction

    // Every cycle from first on held value.
    function void known_from(longint first, bit value);
      for (longint c = newest; c >= first && c >= 0 && c > newest - CORRECTION_HISTORY; c--) begin
        if (values[c % CORRECTION_HISTORY] == 2'b11) begin
          values[c % CORRECTION_HISTORY] = value ? 2'b10 : 2'b01;
        end
      end
    endfunction

    // Cycle last and the open cycles just before it held value.
    function void known_until(longint last, bit value);
      for (longint c = last; c >= 0 && c > newest - CORRECTION_HISTORY && values[c % CORRECTION_HISTORY] == 2'b11; c--) begin
        values[c % CORRECTION_HISTORY] = value ? 2'b10 : 2'b01;
      end
    endfunction

    // Off when one cycle of first to last surely held 0, on when all surely held 1.
    function int over(longint first, longint last);
      bit open;
      open = 1'b0;
      for (longint c = first; c <= last; c++) begin
        if (at(c) == 2'b01) begin
          return CORRECTION_OFF;
        end
        if (at(c) != 2'b10) begin
          open = 1'b1;
        end
      end
      return open ? CORRECTION_UNKNOWN : CORRECTION_ON;
    endfunction
  endclass

  // COEFFICIENT RAM
  // Contents as far as the bench knows them: a word is unknown until written, or one of two after a torn access.
  class dpc_coef_ram;
    logic [255:0] word [SET_COUNT];
    logic [255:0] other [SET_COUNT];
    bit known [SET_COUNT];
    bit either [SET_COUNT];

    function new();
      for (int i = 0; i < SET_COUNT; i++) begin
        word[i] = '0;
        other[i] = '0;
        known[i] = 0;
        either[i] = 0;
      end
    endfunction

    function void write(int index, logic [255:0] value);
      word[index] = value;
      known[index] = 1;
      either[index] = 0;
    endfunction

    function void write_maybe(int index, logic [255:0] value);
      if (known[index] && !either[index]) begin
        other[index] = value;
        either[index] = 1;
      end else begin
        known[index] = 0;
      end
    endfunction

    // A read-back settles a word that was one of two, and 0 is returned when it matches neither.
    function bit check(int index, logic [255:0] value, logic [255:0] mask);
      if (!known[index]) begin
        return 1;
      end
      if ((value & mask) == (word[index] & mask)) begin
        word[index] = value;
        either[index] = 0;
        return 1;
      end
      if (either[index] && (value & mask) == (other[index] & mask)) begin
        word[index] = value;
        either[index] = 0;
        return 1;
      end
      return 0;
    endfunction
  endclass

  // SRAM PINS
  // A watch bound into each SRAM model leaves the pins of the ending cycle here on every rising edge,
  // so the bench sees the enables without reaching into the design.
  localparam int SRAMS = 5;
  localparam int SRAM_TX0 = 0;
  localparam int SRAM_FB0 = 2;
  localparam int SRAM_COEF = 4;

  logic       sram_ce [SRAMS];
  logic       sram_we [SRAMS];
  logic [7:0] sram_addr [SRAMS];
  int         sram_edges [SRAMS];

  function automatic string sram_name(int ram);
    case (ram)
      0:       return "u_tx_ram0";
      1:       return "u_tx_ram1";
      2:       return "u_fb_ram0";
      3:       return "u_fb_ram1";
      default: return "u_coef_ram";
    endcase
  endfunction

  function automatic bit has_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

endpackage
