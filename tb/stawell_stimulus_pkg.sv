// ============================================================================
// stawell_stimulus_pkg.sv : preamble, templates and burst windows
// ============================================================================

package stawell_stimulus_pkg;

  import stawell_pkg::*;
  import stawell_model_pkg::*;

  localparam int  SYMBOLS      = 64;
  localparam real SAMPLES_PER  = 4.0;
  localparam real RATE_STEP    = 0.04;
  localparam int  WINDOW_LEVEL = 22000;
  localparam int  TEMPLATE_LEVEL = 20000;

  // ==========================================================================
  // Pseudo-random source
  // ==========================================================================

  class random_source;
    logic [31:0] state;

    function new(int seed);
      state = 32'(seed) ^ 32'h9E37_79B9;
      if (state == 0)
        state = 32'h1234_5678;
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction

    // Sum of four uniforms, scaled to unit variance
    function real normal();
      real sum;
      sum = 0.0;
      for (int i = 0; i < 4; i++)
        sum += uniform();
      return (sum - 2.0) * 1.7320508;
    endfunction
  endclass

  // ==========================================================================
  // Preamble
  // ==========================================================================

  class preamble;
    real symbol_re [SYMBOLS];
    real symbol_im [SYMBOLS];

    function new(int seed);
      random_source source;
      source = new(seed);
      for (int k = 0; k < SYMBOLS; k++) begin
        symbol_re[k] = source.next() & 1 ? 1.0 : -1.0;
        symbol_im[k] = source.next() & 1 ? 1.0 : -1.0;
      end
    endfunction

    static function real candidate_stretch(int candidate);
      return 1.0 + real'(candidate - 1) * RATE_STEP;
    endfunction

    // Symbols first to last, triangular pulses, starting at sample start
    function point_block waveform(real stretch, real start, int first, int last, real level,
                                  real frequency, random_source noise, real noise_level);
      point_block result;
      real        period;
      real        position;
      real        weight;
      real        value_re;
      real        value_im;
      real        angle;
      int         k0;
      result = new();
      period = SAMPLES_PER * stretch;
      for (int n = 0; n < N_POINTS; n++) begin
        position = (real'(n) - start) / period;
        k0 = int'($floor(position));
        value_re = 0.0;
        value_im = 0.0;
        for (int k = k0; k <= k0 + 1; k++) begin
          if (k >= first && k < last) begin
            weight = 1.0 - (position - real'(k) < 0.0 ? real'(k) - position : position - real'(k));
            if (weight > 0.0) begin
              value_re += symbol_re[k] * weight;
              value_im += symbol_im[k] * weight;
            end
          end
        end
        angle = 2.0 * PI * frequency * real'(n);
        result.re[n] = int'(level * (value_re * $cos(angle) - value_im * $sin(angle)));
        result.im[n] = int'(level * (value_re * $sin(angle) + value_im * $cos(angle)));
        if (noise != null) begin
          result.re[n] += int'(noise_level * noise.normal());
          result.im[n] += int'(noise_level * noise.normal());
        end
        result.re[n] = sat16(result.re[n]);
        result.im[n] = sat16(result.im[n]);
      end
      return result;
    endfunction

    // Each half's spectrum is raised by a power of two to near full scale.
    function point_block template_half(int candidate, int which, int headroom);
      point_block spectrum;
      int         largest;
      int         shift;
      spectrum = estimator::forward(waveform(candidate_stretch(candidate), 0.0, which * SYMBOLS / 2,
                                             (which + 1) * SYMBOLS / 2, real'(TEMPLATE_LEVEL), 0.0, null, 0.0));
      largest = 1;
      for (int k = 0; k < N_POINTS; k++) begin
        if (spectrum.re[k] > largest || -spectrum.re[k] > largest)
          largest = spectrum.re[k] < 0 ? -spectrum.re[k] : spectrum.re[k];
        if (spectrum.im[k] > largest || -spectrum.im[k] > largest)
          largest = spectrum.im[k] < 0 ? -spectrum.im[k] : spectrum.im[k];
      end
      shift = 0;
      while ((largest << (shift + 1)) <= 32767)
        shift++;
      shift = shift > headroom ? shift - headroom : 0;
      for (int k = 0; k < N_POINTS; k++) begin
        spectrum.re[k] = spectrum.re[k] << shift;
        spectrum.im[k] = spectrum.im[k] << shift;
      end
      return spectrum;
    endfunction

    function template_image templates(int headroom_of [3]);
      template_image image;
      image = new();
      for (int c = 0; c < 3; c++)
        for (int h = 0; h < 2; h++)
          image.set_half(c, h, template_half(c, h, headroom_of[c]));
      return image;
    endfunction
  endclass

  // ==========================================================================
  // Burst windows
  // ==========================================================================

  class burst_window;
    point_block samples;
    real        stretch;
    real        lag;
    real        frequency;
    estimate_t  reference;

    // Checks that the model's estimate fits the signal that was built.
    function string sanity(template_image image);
      int  expected_lag;
      int  distance;
      int  nearest;
      real gap;
      real second_gap;
      reference = estimator::estimate(samples, image, 0);
      expected_lag = int'($floor(lag + 0.5)) % N_POINTS;
      distance = reference.record[reference.candidate][0].lag - expected_lag;
      if (distance < -2 || distance > 2)
        return $sformatf("peak lag %0d for a preamble at %f", reference.record[reference.candidate][0].lag, lag);
      nearest = 0;
      for (int c = 1; c < 3; c++)
        if ((stretch - preamble::candidate_stretch(c)) ** 2 < (stretch - preamble::candidate_stretch(nearest)) ** 2)
          nearest = c;
      gap = stretch - preamble::candidate_stretch(nearest);
      gap = gap < 0.0 ? -gap : gap;
      if (gap < 0.3 * RATE_STEP && reference.candidate != nearest)
        return $sformatf("best candidate %0d for a stretch of %f", reference.candidate, stretch);
      if (frequency > 0.0008 && reference.phase <= 0)
        return $sformatf("phase %0d for a carrier offset of %f", reference.phase, frequency);
      if (frequency < -0.0008 && reference.phase >= 0)
        return $sformatf("phase %0d for a carrier offset of %f", reference.phase, frequency);
      return "";
    endfunction
  endclass

  function automatic burst_window make_window(preamble source, random_source choice, int kind);
    burst_window window;
    real         stretch_of [4] = '{0.96, 1.0, 1.04, 0.98};
    window = new();
    window.stretch   = stretch_of[kind % 4] + (choice.uniform() - 0.5) * 0.004;
    window.lag       = 4.0 + choice.uniform() * 240.0;
    window.frequency = (choice.uniform() - 0.5) * 0.004;
    window.samples   = source.waveform(window.stretch, window.lag, 0, SYMBOLS, real'(WINDOW_LEVEL),
                                       window.frequency, choice, 400.0);
    return window;
  endfunction

  // ==========================================================================
  // Stream transfers
  // ==========================================================================

  typedef enum int {
    ITEM_ANNOUNCE,
    ITEM_WINDOW,
    ITEM_PAUSE,
    ITEM_GATE
  } item_kind_t;

  class stream_item;
    item_kind_t  kind;
    int          id;
    int          deadline;
    burst_window window;
    int          cycles;
    int          gate;
    bit          gaps;
    bit          junk;
    bit          done;
    bit          aborted;
    longint      first_beat_at;
    longint      last_beat_at;
    longint      last_at;
    realtime     first_beat_ns;
    realtime     last_beat_ns;
    int          serial;
  endclass

endpackage
