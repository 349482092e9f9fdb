// Mulhouse-TXP reference arithmetic

package txp_ref_pkg;

  typedef logic [335:0] track_t;
  typedef logic [143:0] record_t;
  typedef logic [15:0] image_t [128];

  // intermediate results kept for coverage
  typedef struct packed {
    logic [2:0] bin;
    logic [1:0][17:0] p;
    logic signed [17:0] w;
    logic [9:0][17:0] m;
    logic [2:0][17:0] s;
  } detail_t;

  localparam longint SAT_MAX = (64'sd1 <<< 17) - 1;
  localparam longint SAT_MIN = -(64'sd1 <<< 17);

  function automatic longint field(input logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint rnd(input longint value, input int shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat18(input longint value, inout bit clamped);
    if (value > SAT_MAX) begin
      clamped = 1'b1;
      return SAT_MAX;
    end
    if (value < SAT_MIN) begin
      clamped = 1'b1;
      return SAT_MIN;
    end
    return value;
  endfunction

  // nearest integer to sqrt((2i + 1) * 2^18)
  function automatic longint root_entry(input int index);
    longint square = longint'(2 * index + 1) <<< 18;
    longint root = longint'($sqrt(real'(square)));
    while (root * root > square) root--;
    while ((root + 1) * (root + 1) <= square) root++;
    if (square - root * root > root) root++;
    return root;
  endfunction

  function automatic longint half_width(input longint variance);
    longint scaled;
    int shift;
    if (variance <= 0) return 0;
    shift = 0;
    scaled = variance;
    while (scaled < (64'sd1 <<< 15)) begin
      shift += 2;
      scaled = variance <<< shift;
    end
    return (3 * root_entry(int'(scaled >>> 11))) >>> (4 + shift / 2);
  endfunction

  function automatic int eta_bin(input track_t track, input image_t image, output bit beyond);
    longint magnitude = field(track[47:32]);
    if (magnitude < 0) magnitude = -magnitude;
    beyond = 1'b0;
    for (int b = 0; b < 6; b++)
      if (magnitude <= longint'(image[b * 16 + 15])) return b;
    beyond = 1'b1;
    return 5;
  endfunction

  function automatic longint covariance(input track_t track, input int row, input int column);
    int low = (row < column) ? row : column;
    int high = (row < column) ? column : row;
    int term = 0;
    for (int r = 0; r < low; r++) term += 5 - r;
    term += high - low;
    return field(track[80 + 16 * term +: 16]);
  endfunction

  function automatic record_t transport(input track_t track, input image_t image, output detail_t detail);

    longint x [5];
    longint jac [2][5];
    longint noise [3];
    longint offset [2];
    longint position [2];
    longint m [2][5];
    longint s [3];
    longint w;
    longint sum;
    longint face_phi;
    longint face_eta;
    longint h_phi;
    longint h_eta;
    logic [31:0] mask;
    logic [5:0] status;
    bit beyond;
    bit position_clamped;
    bit covariance_clamped;
    longint eta_distance;
    longint phi_distance;
    logic [15:0] difference;
    int row;
    int column;
    int bin;
    int base;
    record_t record;

    // operands of the track's bin
    for (int j = 0; j < 5; j++) x[j] = field(track[16 * j +: 16]);
    bin = eta_bin(track, image, beyond);
    base = bin * 16;
    for (int a = 0; a < 2; a++)
      for (int j = 0; j < 5; j++) jac[a][j] = field(image[base + 5 * a + j]);
    for (int n = 0; n < 3; n++) noise[n] = field(image[base + 10 + n]);
    offset[0] = field(image[base + 13]);
    offset[1] = field(image[base + 14]);

    // face position
    position_clamped = 1'b0;
    for (int a = 0; a < 2; a++) begin
      sum = offset[a] <<< 14;
      for (int j = 0; j < 5; j++) sum += jac[a][j] * x[j];
      position[a] = sat18(rnd(sum, 14), position_clamped);
    end

    // w and M = J C
    covariance_clamped = 1'b0;
    w = sat18(rnd(x[0] * x[0], 13), covariance_clamped);
    for (int a = 0; a < 2; a++)
      for (int j = 0; j < 5; j++) begin
        sum = 0;
        for (int k = 0; k < 5; k++) sum += jac[a][k] * covariance(track, k, j);
        m[a][j] = sat18(rnd(sum, 14), covariance_clamped);
      end

    // S = M J^T + w m, terms 00, 01, 11
    for (int n = 0; n < 3; n++) begin
      row = (n == 2) ? 1 : 0;
      column = (n == 0) ? 0 : 1;
      sum = w * noise[n];
      for (int j = 0; j < 5; j++) sum += m[row][j] * jac[column][j];
      s[n] = sat18(rnd(sum, 14), covariance_clamped);
    end

    // wrapped face position
    face_phi = field(position[0][15:0]);
    face_eta = position[1];

    // bin mask from the 3-sigma half-widths
    h_phi = half_width(s[0]);
    h_eta = half_width(s[2]);
    mask = '0;
    for (int e = 0; e < 4; e++) begin
      eta_distance = face_eta - (-6144 + 4096 * e);
      if (eta_distance < 0) eta_distance = -eta_distance;
      for (int p = 0; p < 8; p++) begin
        difference = 16'(face_phi - longint'(p * 8192));
        phi_distance = field(difference);
        if (phi_distance < 0) phi_distance = -phi_distance;
        if (phi_distance <= 5120 + h_phi && eta_distance <= 2560 + h_eta) mask[8 * e + p] = 1'b1;
      end
    end

    status[0] = position_clamped;
    status[1] = covariance_clamped;
    status[2] = (s[0] < 0) || (s[2] < 0);
    status[3] = (position[0] < -32768) || (position[0] > 32767);
    status[4] = beyond;
    status[5] = (mask == 0);

    record[17:0] = 18'(face_phi);
    record[35:18] = 18'(face_eta);
    record[53:36] = 18'(s[0]);
    record[71:54] = 18'(s[1]);
    record[89:72] = 18'(s[2]);
    record[121:90] = mask;
    record[137:122] = track[335:320];
    record[143:138] = status;

    detail.bin = 3'(bin);
    for (int a = 0; a < 2; a++) detail.p[a] = 18'(position[a]);
    detail.w = 18'(w);
    for (int a = 0; a < 2; a++)
      for (int j = 0; j < 5; j++) detail.m[5 * a + j] = 18'(m[a][j]);
    for (int n = 0; n < 3; n++) detail.s[n] = 18'(s[n]);
    return record;
  endfunction

  function automatic record_t reference(input track_t track, input image_t image);

    detail_t detail;
    return transport(track, image, detail);
  endfunction

endpackage
