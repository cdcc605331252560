// ============================================================================
// gavotte_model_pkg.sv : bit-exact reference model of the weight engine
// ============================================================================

package gavotte_model_pkg;

  // Loops carry unroll_disable and large arrays pass by reference. Without
  // them Verilator unrolls and copies the model into some 65 MB of C++.
  // Helpers take 64-bit values and use only their low bits.
  /* verilator lint_off UNUSEDSIGNAL */

  import gavotte_pkg::LAYERS;
  import gavotte_pkg::ANTENNAS;
  import gavotte_pkg::WORDS;

  // ---------------------------------------------------------------- limits
  localparam longint V_MAX     = 131071;
  localparam longint V_MIN     = -131072;
  localparam longint W_MAX     = 32767;
  localparam longint W_MIN     = -32768;
  localparam int     SEED_LOW  = 64;       // first table entry in use
  localparam logic [17:0] CLAMP_MANTISSA = 18'd262143;
  localparam logic [3:0]  CLAMP_SHIFT    = 4'd8;

  // ---------------------------------------------------------------- types
  // Packed with the real part in the low half, as on the streams and the
  // 36-bit operand fields.
  typedef struct packed {
    logic signed [15:0] im;
    logic signed [15:0] re;
  } cplx16_t;

  typedef struct packed {
    logic signed [17:0] im;
    logic signed [17:0] re;
  } cplx18_t;

  typedef struct packed {
    logic signed [39:0] im;
    logic signed [39:0] re;
  } cplx40_t;

  typedef cplx16_t      channel_t [ANTENNAS][LAYERS];   // H[a][k]
  typedef cplx16_t      weight_t  [LAYERS][ANTENNAS];   // W[k][a]
  typedef cplx40_t      gram_t    [LAYERS][LAYERS];     // A[i][k]
  typedef cplx18_t      matrix_t  [LAYERS][LAYERS];     // C[i][k], L[i][k]
  typedef cplx18_t      wave_t    [ANTENNAS][LAYERS];   // y or w, per antenna
  typedef logic [127:0] stream_t  [WORDS];

  typedef struct {
    gram_t              acc;                 // A after the Gram phase
    logic [4:0]         exponent;
    matrix_t            rounded;             // C after ROUND
    logic signed [17:0] pivot    [LAYERS];   // D_k
    logic [17:0]        mantissa [LAYERS];   // R_k
    logic [3:0]         shift    [LAYERS];   // t_k
    logic               clamped  [LAYERS];
    logic               pivot_clamp;
    matrix_t            factor;              // L[i][k] for i > k, zero elsewhere
    matrix_t            state    [LAYERS];   // C as the tiles hold it after step k
    wave_t              forward;             // y_k
    wave_t              backward;            // w_k before output rounding
    weight_t            weight;
  } bundle_t;

  // ---------------------------------------------------------------- operators
  function automatic longint rnd(input longint value, input int bits);
    if (bits == 0)
      return value;
    return (value + (longint'(1) <<< (bits - 1))) >>> bits;
  endfunction

  function automatic longint sat18(input longint value);
    if (value > V_MAX) return V_MAX;
    if (value < V_MIN) return V_MIN;
    return value;
  endfunction

  function automatic longint sat16(input longint value);
    if (value > W_MAX) return W_MAX;
    if (value < W_MIN) return W_MIN;
    return value;
  endfunction

  function automatic cplx18_t make18(input longint re, input longint im);
    cplx18_t result;
    result.re = re[17:0];
    result.im = im[17:0];
    return result;
  endfunction

  function automatic longint re18(input cplx18_t value);
    return longint'($signed(value.re));
  endfunction

  function automatic longint im18(input cplx18_t value);
    return longint'($signed(value.im));
  endfunction

  function automatic cplx18_t scale(input cplx18_t value, input logic [17:0] mantissa,
                                    input logic [3:0] shift);
    longint factor = longint'({1'b0, mantissa});
    int     bits   = 16 - int'(shift);
    return make18(sat18(rnd(re18(value) * factor, bits)),
                  sat18(rnd(im18(value) * factor, bits)));
  endfunction

  // x - rnd(p q, 17) per part, saturated, as in the rank-1 update and the
  // forward wave
  function automatic cplx18_t subtract_product(input cplx18_t x, input cplx18_t p,
                                               input cplx18_t q);
    longint product_re = re18(p) * re18(q) - im18(p) * im18(q);
    longint product_im = re18(p) * im18(q) + im18(p) * re18(q);
    return make18(sat18(re18(x) - rnd(product_re, 17)),
                  sat18(im18(x) - rnd(product_im, 17)));
  endfunction

  // ---------------------------------------------------------------- inverse square root
  function automatic longint integer_sqrt(input longint value);
    longint low  = 0;
    longint high = value + 1;
    while (high - low > 1) begin
      longint middle = (low + high) / 2;
      if (middle * middle <= value)
        low = middle;
      else
        high = middle;
    end
    return low;
  endfunction

  function automatic logic [10:0] isqrt_seed(input int index);
    longint quotient = (longint'(1) <<< 31) / longint'(2 * index + 1);
    longint root     = integer_sqrt(quotient);
    return 11'((root + 1) >>> 1);
  endfunction

  function automatic void isqrt(input logic signed [17:0] pivot,
                                output logic [17:0] mantissa, output logic [3:0] shift,
                                output logic clamped);
    longint d = longint'(pivot);
    int     lead;
    int     t;
    longint m;
    longint seed;
    longint b;
    longint c;

    if (d <= 0) begin
      mantissa = CLAMP_MANTISSA;
      shift    = CLAMP_SHIFT;
      clamped  = 1'b1;
      return;
    end

    lead = 0;
    /* verilator unroll_disable */
    for (int bit_index = 0; bit_index < 17; bit_index++)
      if (d[bit_index]) lead = bit_index;
    t    = (16 - lead) >> 1;
    m    = d <<< (2 * t);
    seed = longint'(isqrt_seed(int'(m >>> 9)));

    b = rnd(m * seed * seed, 21);
    c = 3 * 65536 - b;

    mantissa = 18'(rnd(seed * c, 11));
    shift    = 4'(t);
    clamped  = 1'b0;
  endfunction

  // ---------------------------------------------------------------- Gram and exponent
  function automatic void gram(const ref channel_t h, input logic [31:0] s, ref gram_t acc);
    /* verilator unroll_disable */
    for (int i = 0; i < LAYERS; i++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < LAYERS; k++) begin
        longint sum_re = (i == k) ? longint'({1'b0, s}) : 0;
        longint sum_im = 0;
        /* verilator unroll_disable */
        for (int a = 0; a < ANTENNAS; a++) begin
          longint hi_re = longint'($signed(h[a][i].re));
          longint hi_im = longint'($signed(h[a][i].im));
          longint hk_re = longint'($signed(h[a][k].re));
          longint hk_im = longint'($signed(h[a][k].im));
          sum_re += hi_re * hk_re + hi_im * hk_im;
          sum_im += hi_re * hk_im - hi_im * hk_re;
        end
        acc[i][k].re = sum_re[39:0];
        acc[i][k].im = sum_im[39:0];
      end
    end
  endfunction

  function automatic logic [4:0] block_exponent(const ref gram_t acc);
    logic [38:0] diagonals = '0;
    int          lead      = -1;
    /* verilator unroll_disable */
    for (int k = 0; k < LAYERS; k++)
      diagonals |= acc[k][k].re[38:0];
    /* verilator unroll_disable */
    for (int bit_index = 0; bit_index < 39; bit_index++)
      if (diagonals[bit_index]) lead = bit_index;
    return (lead > 16) ? 5'(lead - 16) : 5'd0;
  endfunction

  function automatic void round_gram(const ref gram_t acc, input logic [4:0] exponent,
                                     ref matrix_t rounded);
    /* verilator unroll_disable */
    for (int i = 0; i < LAYERS; i++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < LAYERS; k++)
        rounded[i][k] = make18(sat18(rnd(longint'($signed(acc[i][k].re)), int'(exponent))),
                               sat18(rnd(longint'($signed(acc[i][k].im)), int'(exponent))));
    end
  endfunction

  // ---------------------------------------------------------------- factorization
  // D_{k+1} from the upper entry C[k][k+1] and the diagonal of tile k+1
  function automatic logic signed [17:0] early_pivot(input cplx18_t upper, input cplx18_t diagonal,
                                                     input logic [17:0] mantissa,
                                                     input logic [3:0] shift);
    longint r    = longint'({1'b0, mantissa});
    longint q    = sat18(rnd(re18(upper) * re18(upper) + im18(upper) * im18(upper), 17));
    longint rr   = rnd(r * r, 16);
    longint drop = rnd(q * rr, 16 - 2 * int'(shift));
    if (drop > (longint'(1) <<< 18))
      drop = longint'(1) <<< 18;
    return 18'(sat18(re18(diagonal) - drop));
  endfunction

  // Step k writes only entries below row k of the columns right of k, each from
  // its own old value, so it can work in place and still read every operand
  // as it was before the step.
  function automatic void factor_step(input int k, ref bundle_t b);
    cplx18_t     u [LAYERS];
    logic [17:0] r = b.mantissa[k];
    logic [3:0]  t = b.shift[k];

    if (k == 0)
      b.state[k] = b.rounded;
    else
      b.state[k] = b.state[k - 1];

    // column k and the conjugate terms
    /* verilator unroll_disable */
    for (int i = k + 1; i < LAYERS; i++) begin
      b.factor[i][k]   = scale(b.state[k][i][k], r, t);
      b.state[k][i][k] = b.factor[i][k];
    end
    /* verilator unroll_disable */
    for (int m = k + 1; m < LAYERS; m++)
      u[m] = scale(b.state[k][k][m], r, t);

    // early pivot of tile k+1
    b.pivot[k + 1] = early_pivot(b.state[k][k][k + 1], b.state[k][k + 1][k + 1], r, t);

    // rank-1 update
    /* verilator unroll_disable */
    for (int m = k + 1; m < LAYERS; m++) begin
      /* verilator unroll_disable */
      for (int i = k + 1; i < LAYERS; i++)
        if (!(m == k + 1 && i == k + 1))
          b.state[k][i][m] = subtract_product(b.state[k][i][m], b.factor[i][k], u[m]);
    end

    // The imaginary part of a replaced diagonal is never read again, so it is
    // cleared.
    b.state[k][k + 1][k + 1] = make18(longint'(b.pivot[k + 1]), 0);
  endfunction

  function automatic void factorize(ref bundle_t b);
    b.pivot_clamp = 1'b0;
    /* verilator unroll_disable */
    for (int i = 0; i < LAYERS; i++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < LAYERS; k++)
        b.factor[i][k] = '0;
    end

    b.pivot[0] = b.rounded[0][0].re;
    /* verilator unroll_disable */
    for (int k = 0; k < LAYERS; k++) begin
      isqrt(b.pivot[k], b.mantissa[k], b.shift[k], b.clamped[k]);
      b.pivot_clamp |= b.clamped[k];
      if (k < LAYERS - 1)
        factor_step(k, b);
    end
    b.state[LAYERS - 1] = b.state[LAYERS - 2];
  endfunction

  // ---------------------------------------------------------------- substitution
  function automatic void substitute(const ref channel_t h, ref bundle_t b);
    /* verilator unroll_disable */
    for (int a = 0; a < ANTENNAS; a++) begin
      cplx18_t x [LAYERS];
      cplx18_t y [LAYERS];
      cplx18_t w [LAYERS];

      // right-hand side conj(H[a][i])
      /* verilator unroll_disable */
      for (int i = 0; i < LAYERS; i++)
        x[i] = make18(longint'($signed(h[a][i].re)), -longint'($signed(h[a][i].im)));

      // forward wave
      /* verilator unroll_disable */
      for (int k = 0; k < LAYERS; k++) begin
        y[k] = scale(x[k], b.mantissa[k], b.shift[k]);
        /* verilator unroll_disable */
        for (int i = k + 1; i < LAYERS; i++)
          x[i] = subtract_product(x[i], b.factor[i][k], y[k]);
      end

      // backward wave
      /* verilator unroll_disable */
      for (int k = LAYERS - 1; k >= 0; k--) begin
        longint  acc_re = 0;
        longint  acc_im = 0;
        cplx18_t z;
        /* verilator unroll_disable */
        for (int j = k + 1; j < LAYERS; j++) begin
          acc_re += re18(b.factor[j][k]) * re18(w[j]) + im18(b.factor[j][k]) * im18(w[j]);
          acc_im += re18(b.factor[j][k]) * im18(w[j]) - im18(b.factor[j][k]) * re18(w[j]);
        end
        z    = make18(sat18(re18(y[k]) - rnd(acc_re, 17)), sat18(im18(y[k]) - rnd(acc_im, 17)));
        w[k] = scale(z, b.mantissa[k], b.shift[k]);
      end

      // output rounding
      /* verilator unroll_disable */
      for (int k = 0; k < LAYERS; k++) begin
        longint out_re = sat16(rnd(re18(w[k]), 2));
        longint out_im = sat16(rnd(im18(w[k]), 2));
        b.forward[a][k]   = y[k];
        b.backward[a][k]  = w[k];
        b.weight[k][a].re = out_re[15:0];
        b.weight[k][a].im = out_im[15:0];
      end
    end
  endfunction

  // ---------------------------------------------------------------- bundle
  function automatic void run_bundle(const ref channel_t h, input logic [31:0] s,
                                     ref bundle_t b);
    gram(h, s, b.acc);
    b.exponent = block_exponent(b.acc);
    round_gram(b.acc, b.exponent, b.rounded);
    factorize(b);
    substitute(h, b);
  endfunction

  function automatic void compute_weights(const ref channel_t h, input logic [31:0] s,
                                          output logic [4:0] exponent,
                                          output logic pivot_clamp, ref weight_t w);
    bundle_t b;
    run_bundle(h, s, b);
    exponent    = b.exponent;
    pivot_clamp = b.pivot_clamp;
    w           = b.weight;
  endfunction

  // ---------------------------------------------------------------- streams
  // Beat j = 4a + q carries entries 4q to 4q+3 of antenna a, 32 bits each.
  function automatic logic [127:0] channel_word(const ref channel_t h, input int j);
    logic [127:0] word;
    for (int l = 0; l < 4; l++)
      word[32 * l +: 32] = h[j / 4][4 * (j % 4) + l];
    return word;
  endfunction

  function automatic void pack_channel(const ref channel_t h, ref stream_t words);
    /* verilator unroll_disable */
    for (int j = 0; j < WORDS; j++)
      words[j] = channel_word(h, j);
  endfunction

  function automatic void unpack_channel(const ref stream_t words, ref channel_t h);
    /* verilator unroll_disable */
    for (int j = 0; j < WORDS; j++)
      for (int l = 0; l < 4; l++)
        h[j / 4][4 * (j % 4) + l] = words[j][32 * l +: 32];
  endfunction

  function automatic logic [127:0] weight_word(const ref weight_t w, input int j);
    logic [127:0] word;
    for (int l = 0; l < 4; l++)
      word[32 * l +: 32] = w[4 * (j % 4) + l][j / 4];
    return word;
  endfunction

  function automatic logic [5:0] weight_tuser(input logic [4:0] exponent, input int j);
    return {j == 0, exponent};
  endfunction

  function automatic logic weight_tlast(input int j);
    return j == WORDS - 1;
  endfunction

  function automatic void pack_weights(const ref weight_t w, ref stream_t words);
    /* verilator unroll_disable */
    for (int j = 0; j < WORDS; j++)
      words[j] = weight_word(w, j);
  endfunction

  function automatic void unpack_weights(const ref stream_t words, ref weight_t w);
    /* verilator unroll_disable */
    for (int j = 0; j < WORDS; j++)
      for (int l = 0; l < 4; l++)
        w[4 * (j % 4) + l][j / 4] = words[j][32 * l +: 32];
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

endpackage
