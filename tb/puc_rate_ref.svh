// Reference arithmetic of one bin, transcribed from the bit-exact model

localparam longint LOG2E_Q20 = 1512775;
localparam longint LN2_Q20 = 726817;
localparam longint RATE_MAX = 64'hFFFF;
localparam longint RECIP_MAX = (64'sd1 <<< 24) - 1;

// coefficient rows c0 c1 c2 in units of 2^-26, loaded from the table file
longint exp2_rows [16][3];
longint log2_rows [16][3];

function automatic longint rne(longint value, int shift);
  longint quotient, remainder, half;
  if (shift <= 0) return value <<< (-shift);
  quotient = value >>> shift;
  remainder = value - (quotient <<< shift);
  half = 64'sd1 <<< (shift - 1);
  if (remainder > half || (remainder == half && quotient[0])) quotient = quotient + 1;
  return quotient;
endfunction

// -1 for zero, as the model's bit_length() - 1
function automatic int leading_one(longint value);
  for (int i = 62; i >= 0; i--)
    if (value[i]) return i;
  return -1;
endfunction

function automatic longint horner(longint c0, longint c1, longint c2, longint t);
  longint s1;
  s1 = c1 + rne(c2 * t, 16);
  return c0 + rne(s1 * t, 16);
endfunction

function automatic longint exp2_mantissa(longint f);
  int segment;
  longint mantissa;
  segment = int'(f >> 16);
  mantissa = rne(horner(exp2_rows[segment][0], exp2_rows[segment][1], exp2_rows[segment][2], f & 64'hFFFF), 3);
  if (mantissa < (64'sd1 <<< 23)) mantissa = 64'sd1 <<< 23;
  if (mantissa > (64'sd1 <<< 24) - 1) mantissa = (64'sd1 <<< 24) - 1;
  return mantissa;
endfunction

function automatic longint log2_fraction(longint fraction);
  int segment;
  longint value;
  segment = int'(fraction >> 19);
  value = rne(horner(log2_rows[segment][0], log2_rows[segment][1], log2_rows[segment][2],
                     (fraction >> 3) & 64'hFFFF), 1);
  if (value < 0) value = 0;
  if (value > (64'sd1 <<< 25) - 1) value = (64'sd1 <<< 25) - 1;
  return value;
endfunction

function automatic int unsigned ref_rate(int unsigned h, int unsigned recip, int k, int unsigned window);
  longint product, mantissa_hr, t20, mantissa_e, x, u, m, z, r;
  int lead, exponent_hr, exponent, shift, top, kz;

  if (h == 0) return 0;

  // scaled bin
  product = longint'(h) * longint'(recip);
  lead = leading_one(product);
  if (lead >= 23) begin
    mantissa_hr = rne(product, lead - 23);
    if (mantissa_hr == (64'sd1 <<< 24)) begin
      mantissa_hr = 64'sd1 <<< 23;
      lead = lead + 1;
    end
  end else begin
    mantissa_hr = product <<< (23 - lead);
  end
  exponent_hr = lead - 24 - k;

  // window sum to base 2, then 2^f
  t20 = rne(longint'(window) * LOG2E_Q20, 14);
  mantissa_e = exp2_mantissa(t20 & 64'hFFFFF);

  // product and clamps
  exponent = exponent_hr + int'(t20 >>> 20);
  if (exponent >= 0) return RATE_MAX;
  shift = (22 - exponent < 49) ? 22 - exponent : 49;
  x = rne(mantissa_hr * mantissa_e, shift);
  if (x >= (64'sd1 <<< 24)) return RATE_MAX;
  if (x == 0) return 0;

  // one minus x and its logarithm
  u = (64'sd1 <<< 24) - x;
  top = leading_one(u);
  kz = 24 - top;
  if (kz >= 7) return RATE_MAX;
  m = u <<< (23 - top);
  z = (longint'(kz) <<< 25) - log2_fraction(m - (64'sd1 <<< 23));
  r = rne(z * LN2_Q20, 31);
  return int'((r > RATE_MAX) ? RATE_MAX : r);
endfunction

// the host's reciprocal, rounded to nearest with ties to even
function automatic int unsigned host_recip(int unsigned n);
  longint numerator, quotient, remainder;
  numerator = 64'sd1 <<< (24 + leading_one(longint'(n)));
  quotient = numerator / longint'(n);
  remainder = numerator % longint'(n);
  if (2 * remainder > longint'(n) || (2 * remainder == longint'(n) && quotient[0])) quotient = quotient + 1;
  return int'((quotient > RECIP_MAX) ? RECIP_MAX : quotient);
endfunction

// false when the file is missing or short
function automatic bit load_rate_tables(string path);
  logic [95:0] words [0:31];
  for (int i = 0; i < 32; i++) words[i] = '1;
  $readmemh(path, words);
  for (int i = 0; i < 32; i++) begin
    if (words[i] == '1) return 0;
    for (int c = 0; c < 3; c++) begin
      if (i < 16) exp2_rows[i][c] = longint'($signed(words[i][95 - 32*c -: 32]));
      else log2_rows[i - 16][c] = longint'($signed(words[i][95 - 32*c -: 32]));
    end
  end
  return 1;
endfunction
