// Front end reference arithmetic

package front_ref_pkg;

  // Half-band taps h[0] .. h[22]
  localparam int TAPS = 23;
  localparam int H [TAPS] = '{
    -147, 0, 379, 0, -792, 0, 1531, 0, -3119, 0, 10340, 16384,
    10340, 0, -3119, 0, 1531, 0, -792, 0, 379, 0, -147
  };

  typedef struct {
    int i;
    int q;
  } sample_t;

  function automatic int s16(input logic [15:0] v);
    return int'($signed(v));
  endfunction

  // Split a stream word into I and Q
  function automatic sample_t unpack(input logic [31:0] word);
    sample_t s;
    s.i = int'($signed(word[15:0]));
    s.q = int'($signed(word[31:16]));
    return s;
  endfunction

  function automatic int sat_s16(input longint v);
    if (v > 32767) begin
      return 32767;
    end
    if (v < -32768) begin
      return -32768;
    end
    return int'(v);
  endfunction

  function automatic int negate(input int v);
    return sat_s16(-longint'(v));
  endfunction

  // Divide by 2**s, round to nearest with ties to even
  function automatic longint rne(input longint v, input int s);
    longint q;
    longint r;
    q = v >>> s;
    r = v - (q <<< s);
    if (r > (longint'(1) <<< (s - 1)) || (r == (longint'(1) <<< (s - 1)) && q[0])) begin
      q = q + 1;
    end
    return q;
  endfunction

  // Mix sample n into band 1 (band = 1) or band 2 (band = 2)
  function automatic sample_t mix(input sample_t x, input int n, input int band);
    sample_t y;
    case (n % 4)
      0: begin
        y.i = x.i;
        y.q = x.q;
      end
      1: begin
        y.i = (band == 1) ? x.q : negate(x.q);
        y.q = (band == 1) ? negate(x.i) : x.i;
      end
      2: begin
        y.i = negate(x.i);
        y.q = negate(x.q);
      end
      default: begin
        y.i = (band == 1) ? negate(x.q) : x.q;
        y.q = (band == 1) ? x.i : negate(x.i);
      end
    endcase
    return y;
  endfunction

  // Decimated output k from mixed samples x[0 .. 2k]
  function automatic sample_t decimate(ref sample_t x[$], input int k);
    longint sum_i;
    longint sum_q;
    sample_t y;
    sum_i = 0;
    sum_q = 0;
    for (int t = 0; t < TAPS; t++) begin
      int n;
      n = 2 * k - t;
      if (n >= 0) begin
        sum_i += longint'(H[t]) * x[n].i;
        sum_q += longint'(H[t]) * x[n].q;
      end
    end
    y.i = sat_s16(rne(sum_i, 15));
    y.q = sat_s16(rne(sum_q, 15));
    return y;
  endfunction

  // Capture start index S from the three stream indices at arm
  function automatic logic [15:0] start_index(input logic [15:0] ref1, input logic [15:0] ref2,
                                              input logic [15:0] obs);
    logic [15:0] latest;
    logic [15:0] difference;
    latest = ref1;
    difference = ref2 - latest;
    if (!difference[15]) begin
      latest = ref2;
    end
    difference = obs - latest;
    if (!difference[15]) begin
      latest = obs;
    end
    return 16'(((32'(latest) + 32'd4 + 32'd255) / 32'd256) * 32'd256);
  endfunction

endpackage
