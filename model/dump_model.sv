// ============================================================================
// dump_model.sv : reference model harness for case files
// ============================================================================

module dump_model;

  import gavotte_pkg::LAYERS;
  import gavotte_pkg::ANTENNAS;
  import gavotte_pkg::WORDS;
  import gavotte_model_pkg::*;

  int errors = 0;

  // ---------------------------------------------------------------- checks
  function automatic void expect_value(input string what, input longint got,
                                       input longint want);
    if (got != want) begin
      $display("FAIL %s: got %0d, expected %0d", what, got, want);
      errors++;
    end
  endfunction

  task automatic self_test();
    logic [17:0] mantissa;
    logic [3:0]  shift;
    logic        clamped;
    channel_t    h;
    channel_t    h_back;
    weight_t     w;
    weight_t     w_back;
    stream_t     words;
    real         worst = 0.0;
    int          worst_pivot = 0;

    // rounding and saturation
    expect_value("rnd(-5, 1)", rnd(-5, 1), -2);
    expect_value("rnd(5, 1)", rnd(5, 1), 3);
    expect_value("rnd(-6, 2)", rnd(-6, 2), -1);
    expect_value("rnd(-7, 2)", rnd(-7, 2), -2);
    expect_value("rnd(7, 0)", rnd(7, 0), 7);
    expect_value("sat18(131072)", sat18(131072), 131071);
    expect_value("sat18(-131073)", sat18(-131073), -131072);
    expect_value("sat16(-40000)", sat16(-40000), -32768);

    // scale by r = 2^0.5 x 2^8 / 2^8, D = 2^16
    expect_value("scale(131071)", longint'(scale(make18(131071, -131072), 18'd92681, 4'd0).re), 131071);
    expect_value("scale(65536)", longint'(scale(make18(65536, -65536), 18'd92681, 4'd0).im), -92681);

    // seed table entries worked by hand
    expect_value("T[64]", longint'(isqrt_seed(64)), 2040);
    expect_value("T[128]", longint'(isqrt_seed(128)), 1445);
    expect_value("T[255]", longint'(isqrt_seed(255)), 1025);

    // inverse square root, R = 2^16.5 for D = 2^16 and D = 1
    isqrt(18'sd65536, mantissa, shift, clamped);
    expect_value("R(65536)", longint'(mantissa), 92681);
    expect_value("t(65536)", longint'(shift), 0);
    isqrt(18'sd1, mantissa, shift, clamped);
    expect_value("R(1)", longint'(mantissa), 92681);
    expect_value("t(1)", longint'(shift), 8);
    isqrt(18'sd131071, mantissa, shift, clamped);
    expect_value("R(131071)", longint'(mantissa), 65536);
    isqrt(18'sd0, mantissa, shift, clamped);
    expect_value("R(0)", longint'(mantissa), 262143);
    expect_value("t(0)", longint'(shift), 8);
    expect_value("clamp(0)", longint'(clamped), 1);
    isqrt(-18'sd5, mantissa, shift, clamped);
    expect_value("clamp(-5)", longint'(clamped), 1);

    // every positive pivot
    /* verilator unroll_disable */
    for (int d = 1; d <= 131071; d++) begin
      real error;
      isqrt(18'(d), mantissa, shift, clamped);
      error = real'(mantissa) / real'(longint'(1) <<< (16 - int'(shift)))
              * $sqrt(real'(d) / 131072.0) - 1.0;
      if (error < 0.0) error = -error;
      if (error > worst) begin
        worst       = error;
        worst_pivot = d;
      end
      if (clamped) errors++;
    end
    $display("isqrt_sweep %e %0d", worst, worst_pivot);

    // stream packing round trip
    /* verilator unroll_disable */
    for (int a = 0; a < ANTENNAS; a++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < LAYERS; k++) begin
        h[a][k].re = 16'(a * 977 + k * 131 - 30000);
        h[a][k].im = 16'(k * 2039 - a * 313 + 7);
        w[k][a]    = h[a][k];
      end
    end
    pack_channel(h, words);
    expect_value("H beat 5 lane 2 re", longint'($signed(words[5][79:64])), longint'(h[1][6].re));
    unpack_channel(words, h_back);
    pack_weights(w, words);
    expect_value("W beat 7 lane 1 im", longint'($signed(words[7][63:48])), longint'(w[13][1].im));
    unpack_weights(words, w_back);
    /* verilator unroll_disable */
    for (int a = 0; a < ANTENNAS; a++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < LAYERS; k++) begin
        if (h_back[a][k] != h[a][k]) errors++;
        if (w_back[k][a] != w[k][a]) errors++;
      end
    end
    expect_value("tuser 0", longint'(weight_tuser(5'd17, 0)), 64'h31);
    expect_value("tuser 1", longint'(weight_tuser(5'd17, 1)), 64'h11);

    /* verilator unroll_disable */
    for (int j = SEED_LOW; j < 256; j++)
      $display("seed %0d %0d", j, isqrt_seed(j));
  endtask

  // ---------------------------------------------------------------- case file
  // $sscanf would stop at the first bad character and keep the digits before
  // it, so a word is checked one character at a time.
  function automatic bit hex_word(input string text, input int digits, output logic [127:0] value);
    int count = 0;
    value = '0;
    for (int position = 0; position < text.len(); position++) begin
      byte character = text[position];
      logic [3:0] nibble;
      if (character == " " || character == "\t" || character == "\n" || character == "\r")
        break;
      if (character >= "0" && character <= "9")
        nibble = 4'(character - byte'("0"));
      else if (character >= "a" && character <= "f")
        nibble = 4'(character - byte'("a") + 8'd10);
      else if (character >= "A" && character <= "F")
        nibble = 4'(character - byte'("A") + 8'd10);
      else
        return 1'b0;
      value = {value[123:0], nibble};
      count++;
    end
    return count == digits;
  endfunction

  // Word 0 is s and words 1 to 256 are the input stream beats. Blank lines and
  // lines that begin with // are skipped, as $readmemh does. Verilator carries
  // on after $fatal until the block ends, so every failure returns at once.
  task automatic read_case(input string path, output logic [31:0] s, output stream_t words,
                           output bit ok);
    int           fd;
    int           count = 0;
    string        line;
    logic [127:0] value;

    ok = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open case file %s", path);
      return;
    end
    while ($fgets(line, fd) != 0) begin
      int first = 0;
      while (first < line.len() && (line[first] == " " || line[first] == "\t"))
        first++;
      if (first >= line.len() || line[first] == "\n" || line[first] == "\r")
        continue;
      if (line.substr(first, first + 1) == "//")
        continue;
      if (!hex_word(line.substr(first, line.len() - 1), (count == 0) ? 8 : 32, value)) begin
        $fatal(1, "%s: word %0d is not %0d hex digits", path, count, (count == 0) ? 8 : 32);
        $fclose(fd);
        return;
      end
      if (count == 0)
        s = value[31:0];
      else if (count <= WORDS)
        words[count - 1] = value;
      count++;
    end
    $fclose(fd);
    if (count != WORDS + 1) begin
      $fatal(1, "%s: %0d words, expected %0d", path, count, WORDS + 1);
      return;
    end
    ok = 1'b1;
  endtask

  task automatic run_case();
    string       case_path;
    string       out_path;
    logic [31:0] s;
    stream_t     words;
    channel_t    h;
    bundle_t     b;
    bit          ok;
    int          fd;

    if (!$value$plusargs("case=%s", case_path)) begin
      $fatal(1, "no +case=FILE given");
      return;
    end
    if (!$value$plusargs("out=%s", out_path)) begin
      $fatal(1, "no +out=FILE given");
      return;
    end

    read_case(case_path, s, words, ok);
    if (!ok)
      return;
    unpack_channel(words, h);
    run_bundle(h, s, b);

    fd = $fopen(out_path, "w");
    if (fd == 0) begin
      $fatal(1, "cannot write %s", out_path);
      return;
    end
    $fdisplay(fd, "exponent %0d", b.exponent);
    $fdisplay(fd, "pivot_clamp %0d", b.pivot_clamp);

    // pivots, each beside the pivot that the update through L[k][k-1] gives
    /* verilator unroll_disable */
    for (int k = 0; k < LAYERS; k++) begin
      longint column_pivot = longint'(b.pivot[k]);
      if (k > 0) begin
        matrix_t c = (k == 1) ? b.rounded : b.state[k - 2];
        cplx18_t u = scale(c[k - 1][k], b.mantissa[k - 1], b.shift[k - 1]);
        column_pivot = re18(subtract_product(c[k][k], b.factor[k][k - 1], u));
      end
      $fdisplay(fd, "pivot %0d %0d %0d %0d %0d %0d", k, b.pivot[k], b.mantissa[k],
                b.shift[k], b.clamped[k], column_pivot);
    end

    /* verilator unroll_disable */
    for (int j = 0; j < WORDS; j++)
      $fdisplay(fd, "word %0d %02h %032h", j, weight_tuser(b.exponent, j),
                weight_word(b.weight, j));
    $fclose(fd);
  endtask

  // ---------------------------------------------------------------- main
  initial begin
    if ($test$plusargs("selftest")) begin
      self_test();
      if (errors != 0)
        $fatal(1, "self-test: %0d errors", errors);
      else
        $display("self-test passed");
    end
    else
      run_case();
    $finish;
  end

endmodule
