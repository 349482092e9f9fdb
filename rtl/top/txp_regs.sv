// Control, status and table access

module txp_regs (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              access_valid,
  input  logic              access_write,
  input  logic [15:0]       access_addr,
  input  logic [15:0]       access_wdata,
  output logic              access_done,
  output logic [15:0]       access_rdata,

  output logic [1:0]        stream_enable,

  input  logic [1:0]        accepted_event,
  input  logic [1:0]        sent_event,
  input  logic [1:0]        stalled_event,
  input  logic [1:0]        saturated_event,

  output logic [15:0]       cfg_valid,
  output logic              cfg_write,
  output logic [6:0]        cfg_addr,
  output logic [15:0]       cfg_wdata,
  input  logic [15:0][15:0] cfg_rdata
);

  localparam int STREAMS = 2;
  localparam int COUNTERS = 4;
  localparam int TILE_COUNT = 16;
  localparam int FLIGHT_BITS = 6;
  localparam int DONE_DELAY = 4;

  logic                                          local_rst_n;
  logic [STREAMS-1:0][COUNTERS-1:0]              event_q;
  logic [STREAMS-1:0][COUNTERS-1:0][31:0]        counter;
  logic [STREAMS-1:0][COUNTERS-1:0][15:0]        high_latch;
  logic [STREAMS-1:0][FLIGHT_BITS-1:0]           in_flight;
  logic [STREAMS-1:0]                            busy;
  logic                                          counter_clear;

  logic                                          is_control;
  logic                                          is_status;
  logic                                          is_counter;
  logic                                          is_table;
  logic                                          is_broadcast;
  logic                                          counter_stream;
  logic [1:0]                                    counter_index;
  logic                                          counter_high;
  logic [3:0]                                    table_tile;
  logic [15:0]                                   read_value;
  logic [15:0]                                   register_rdata;
  logic [15:0]                                   tile_rdata;
  logic [15:0]                                   table_rdata;
  logic [DONE_DELAY-1:0]                         done_pipe;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Address decode
  assign is_control = (access_addr == 16'h0000);
  assign is_status = (access_addr == 16'h0001);
  assign is_counter = (access_addr[15:4] == 12'h001);
  assign is_table = (access_addr[15:11] == 5'b00010);
  assign is_broadcast = (access_addr[15:7] == 9'h030);
  assign counter_stream = access_addr[3];
  assign counter_index = access_addr[2:1];
  assign counter_high = access_addr[0];
  assign table_tile = access_addr[10:7];

  // Control register
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      stream_enable <= '0;
      counter_clear <= 1'b0;
    end else begin
      if (access_valid & access_write & is_control) begin
        stream_enable <= access_wdata[1:0];
      end
      counter_clear <= access_valid & access_write & is_control & access_wdata[2];
    end
  end

  // Counter events
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      event_q <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        event_q[s] <= {saturated_event[s], stalled_event[s], sent_event[s], accepted_event[s]};
      end
    end
  end

  // Counters and latched high halves. A clear wins over an increment.
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (!local_rst_n | counter_clear) begin
          counter[s][c] <= '0;
          high_latch[s][c] <= '0;
        end else begin
          if (event_q[s][c]) begin
            counter[s][c] <= counter[s][c] + 1'b1;
          end
          if (access_valid & ~access_write & is_counter & ~counter_high &
              (counter_stream == 1'(s)) & (counter_index == 2'(c))) begin
            high_latch[s][c] <= counter[s][c][31:16];
          end
        end
      end
    end
  end

  // Tracks in flight
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!local_rst_n) begin
        in_flight[s] <= '0;
      end else if (event_q[s][0] & ~event_q[s][1]) begin
        in_flight[s] <= in_flight[s] + 1'b1;
      end else if (~event_q[s][0] & event_q[s][1]) begin
        in_flight[s] <= in_flight[s] - 1'b1;
      end
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_busy
    assign busy[s] = |in_flight[s];
  end

  // Register read data
  always_comb begin
    read_value = '0;
    if (is_control) begin
      read_value = {14'b0, stream_enable};
    end
    if (is_status) begin
      read_value = {14'b0, busy};
    end
    if (is_counter) begin
      read_value = counter_high ? high_latch[counter_stream][counter_index]
                                : counter[counter_stream][counter_index][15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      register_rdata <= read_value;
    end
  end

  // Table access bus
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      cfg_valid <= '0;
    end else begin
      for (int i = 0; i < TILE_COUNT; i++) begin
        cfg_valid[i] <= access_valid & ((is_table & (table_tile == 4'(i))) | (is_broadcast & access_write));
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_write <= access_write;
    cfg_addr <= access_addr[6:0];
    cfg_wdata <= access_wdata;
  end

  // Table read data. A tile drives zero except in its read slot, so the
  // sixteen words are ORed and sampled two edges after the request.
  always_comb begin
    tile_rdata = '0;
    for (int i = 0; i < TILE_COUNT; i++) begin
      tile_rdata = tile_rdata | cfg_rdata[i];
    end
  end

  always_ff @(posedge clk) begin
    table_rdata <= tile_rdata;
  end

  // Answer at a fixed delay for every address
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      done_pipe <= '0;
    end else begin
      done_pipe <= {done_pipe[DONE_DELAY-2:0], access_valid};
    end
  end

  assign access_done = done_pipe[DONE_DELAY-1];
  assign access_rdata = register_rdata | table_rdata;

endmodule
