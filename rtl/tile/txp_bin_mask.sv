// Correlator bin mask

module txp_bin_mask (
  input  logic clk,
  input  logic scan_en,
  input  logic distance_enable,
  input  logic touch_enable,
  input  logic [17:0] position_phi,
  input  logic [17:0] position_eta,
  input  logic [10:0] half_width_phi,
  input  logic [10:0] half_width_eta,
  output logic [17:0] face_phi,
  output logic phi_wrapped,
  output logic [31:0] mask,
  output logic empty
);

  logic [7:0][16:0] phi_distance;
  logic [3:0][17:0] eta_distance;
  logic [7:0] phi_touch;
  logic [3:0] eta_touch;
  logic [7:0][16:0] next_phi_distance;
  logic [3:0][17:0] next_eta_distance;
  logic [7:0][15:0] phi_offset;
  logic [3:0][18:0] eta_offset;
  logic [13:0] phi_limit;
  logic [13:0] eta_limit;
  logic distance_clk;
  logic touch_clk;

  // face phi wrapped to one turn
  assign face_phi = {{2{position_phi[15]}}, position_phi[15:0]};
  assign phi_wrapped = position_phi[17:15] != {3{position_phi[15]}};

  // distances to the bin centres; phi centres are p * 8192, modulo one turn
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      phi_offset[p] = {position_phi[15:13] - 3'(p), position_phi[12:0]};
      next_phi_distance[p] = phi_offset[p][15] ? 17'd0 - {1'b1, phi_offset[p]} : {1'b0, phi_offset[p]};
    end
    for (int e = 0; e < 4; e++) begin
      eta_offset[e] = {position_eta[17], position_eta} + 19'd6144 - 19'(4096 * e);
      next_eta_distance[e] = eta_offset[e][18] ? 18'(19'd0 - eta_offset[e]) : eta_offset[e][17:0];
    end
  end

  txp_clock_gate u_distance_gate (
    .clk(clk),
    .enable(distance_enable),
    .test_enable(scan_en),
    .gated_clk(distance_clk)
  );

  always_ff @(posedge distance_clk) begin
    phi_distance <= next_phi_distance;
    eta_distance <= next_eta_distance;
  end

  // touched bins
  assign phi_limit = 14'd5120 + 14'(half_width_phi);
  assign eta_limit = 14'd2560 + 14'(half_width_eta);

  txp_clock_gate u_touch_gate (
    .clk(clk),
    .enable(touch_enable),
    .test_enable(scan_en),
    .gated_clk(touch_clk)
  );

  always_ff @(posedge touch_clk) begin
    for (int p = 0; p < 8; p++) begin
      phi_touch[p] <= phi_distance[p] <= 17'(phi_limit);
    end
    for (int e = 0; e < 4; e++) begin
      eta_touch[e] <= eta_distance[e] <= 18'(eta_limit);
    end
  end

  // bit 8 e + p
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int p = 0; p < 8; p++) begin
        mask[8 * e + p] = eta_touch[e] && phi_touch[p];
      end
    end
  end

  assign empty = mask == '0;

endmodule
