// Tile port recorder

module tile_port_recorder (
  input logic clk,
  input logic rst_n,
  input logic in_valid,
  input logic [335:0] in_data,
  input logic out_valid,
  input logic [143:0] out_data,
  input logic cfg_valid,
  input logic cfg_write,
  input logic [6:0] cfg_addr,
  input logic [15:0] cfg_wdata,
  input logic [15:0] cfg_rdata,
  input logic scan_en,
  input logic [3:0] scan_in,
  input logic [3:0] scan_out
);

  string folder = ".";
  string path;
  int row;
  int column;
  int tile;
  int file;
  int cycles = 0;

  // number that follows key in this instance's path, or -1
  function automatic int index_after(input string scope, input string key);
    for (int i = 0; i + key.len() <= scope.len(); i++) begin
      if (scope.substr(i, i + key.len() - 1) == key) begin
        int value = 0;
        for (int j = i + key.len(); j < scope.len() && scope[j] >= "0" && scope[j] <= "9"; j++)
          value = 10 * value + (scope[j] - "0");
        return value;
      end
    end
    return -1;
  endfunction

  // Name the file by tile number, 8 * row + column, as the top numbers its tiles
  initial begin
    void'($value$plusargs("record_dir=%s", folder));
    path = $sformatf("%m");
    row = index_after(path, "g_row[");
    column = index_after(path, "g_tile[");
    if (row < 0 || column < 0) $fatal(1, "recorder: no row or column in %s", path);
    tile = 8 * row + column;
    file = $fopen($sformatf("%s/tile_%0d.txt", folder, tile), "w");
    if (file == 0) $fatal(1, "recorder: cannot write %s/tile_%0d.txt", folder, tile);
    $display("recorder: tile %0d is %s", tile, path);
  end

  // Write each cycle's inputs and outputs at the falling edge, where both have settled.
  // Binary keeps every unknown bit apart, where a hex digit would merge four.
  always @(negedge clk) begin
    $fwrite(file, "%b %b\n",
            {rst_n, in_valid, in_data, cfg_valid, cfg_write, cfg_addr, cfg_wdata, scan_en, scan_in},
            {out_valid, out_data, cfg_rdata, scan_out});
    cycles++;
  end

  final begin
    $fclose(file);
    $display("recorder: tile %0d, %0d cycles", tile, cycles);
  end

endmodule

bind txp_tile tile_port_recorder port_recorder (.*);
