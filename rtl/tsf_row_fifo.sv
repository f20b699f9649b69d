// Row FIFO of the slice, two register files split into one partition per lane.
module tsf_row_fifo
  import tsf_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 push_valid,
  input  logic [LANE_BITS-1:0] push_lane,
  input  logic                 push_end,
  input  logic [ROW_BITS-1:0]  push_data,
  output logic [LANES-1:0]     room,
  input  logic                 credit_return,
  output logic                 row_valid,
  output logic [LANE_BITS-1:0] row_lane,
  output logic                 row_end,
  output logic [ROW_BITS-1:0]  row_data
);

  localparam int ENTRIES = 128;
  localparam int ADDRESS_BITS = 7;
  localparam int LEVEL_BITS = 8;
  localparam int CREDIT_BITS = $clog2(ROW_CREDITS + 1);

  function automatic int partition_size(int lane);
    return ENTRIES / LANES + ((lane < ENTRIES % LANES) ? 1 : 0);
  endfunction

  function automatic int partition_base(int lane);
    int base;
    base = 0;
    for (int other = 0; other < lane; other++) begin
      base = base + partition_size(other);
    end
    return base;
  endfunction

  logic [LANES-1:0][ADDRESS_BITS-1:0] write_address;
  logic [LANES-1:0][ADDRESS_BITS-1:0] read_address;
  logic [LANES-1:0]                   filled;
  logic [LANES-1:0]                   grant;
  logic [LANE_BITS-1:0]               last_lane;
  logic [LANE_BITS-1:0]               issue_lane;
  logic                               issue;
  logic [ADDRESS_BITS-1:0]            issue_address;
  logic [CREDIT_BITS-1:0]             credits;
  logic                               credit_available;
  logic [ENTRIES-1:0]                 marker;
  logic                               write_enable;
  logic [ADDRESS_BITS-1:0]            write_address_pin;
  logic [ROW_BITS-1:0]                write_data_pin;
  logic                               read_enable;
  logic [ADDRESS_BITS-1:0]            read_address_pin;
  logic [LANE_BITS-1:0]               read_lane;
  logic                               read_end;
  logic                               data_valid;
  logic [LANE_BITS-1:0]               data_lane;
  logic                               data_end;
  logic [ROW_BITS-1:0]                read_data;

  // PARTITION POINTERS
  // Pointers hold the absolute entry and wrap inside their partition, so no adder sits before the pins.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_partition
    localparam int BASE = partition_base(lane);
    localparam int LAST = BASE + partition_size(lane) - 1;

    logic [LEVEL_BITS-1:0] level;
    logic                  pushed;
    logic                  issued;

    assign pushed = push_valid && push_lane == LANE_BITS'(lane);
    assign issued = grant[lane];
    assign room[lane] = level != LEVEL_BITS'(partition_size(lane));
    assign filled[lane] = level != '0;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_address[lane] <= ADDRESS_BITS'(BASE);
        read_address[lane] <= ADDRESS_BITS'(BASE);
        level <= '0;
      end else begin
        if (pushed) begin
          write_address[lane] <= (write_address[lane] == ADDRESS_BITS'(LAST)) ? ADDRESS_BITS'(BASE) : write_address[lane] + 1'b1;
        end
        if (issued) begin
          read_address[lane] <= (read_address[lane] == ADDRESS_BITS'(LAST)) ? ADDRESS_BITS'(BASE) : read_address[lane] + 1'b1;
        end
        level <= level + LEVEL_BITS'(pushed) - LEVEL_BITS'(issued);
      end
    end

    no_overflow: assert property (@(posedge clk) disable iff (!reset_n) !(pushed && !room[lane]));
  end

  // WRITE PINS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      write_address_pin <= write_address[push_lane];
      write_data_pin <= push_data;
    end
  end

  // The marker flag is written with the pins, a cycle ahead of the entry, so a read issued next cycle sees it.
  always_ff @(posedge clk) begin
    if (push_valid) begin
      marker[write_address[push_lane]] <= push_end;
    end
  end

  // READ ISSUE
  // A credit returned this cycle can be spent at once.
  assign credit_available = credits != '0 || credit_return;

  // Every index is a constant, so no read can pass the end of filled.
  always_comb begin
    logic found;
    grant = '0;
    found = 1'b0;
    for (int offset = 1; offset <= LANES; offset++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!found && last_lane == LANE_BITS'((lane + LANES - offset) % LANES) && credit_available && filled[lane]) begin
          grant[lane] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  always_comb begin
    issue_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        issue_lane = LANE_BITS'(lane);
      end
    end
  end

  assign issue = |grant;
  assign issue_address = read_address[issue_lane];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= CREDIT_BITS'(ROW_CREDITS);
      last_lane <= LANE_BITS'(LANES - 1);
    end else begin
      credits <= credits + CREDIT_BITS'(credit_return) - CREDIT_BITS'(issue);
      if (issue) begin
        last_lane <= issue_lane;
      end
    end
  end

  no_credit_overflow: assert property (@(posedge clk) disable iff (!reset_n) credits <= CREDIT_BITS'(ROW_CREDITS));

  // READ PINS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address_pin <= issue_address;
      read_lane <= issue_lane;
      read_end <= marker[issue_address];
    end
  end

  // MEMORIES
  tsf_rf_128x64 u_timestamp_half (
    .clk           (clk),
    .write         (write_enable),
    .write_address (write_address_pin),
    .write_data    (write_data_pin[127:64]),
    .read          (read_enable),
    .read_address  (read_address_pin),
    .read_data     (read_data[127:64])
  );

  tsf_rf_128x64 u_value_half (
    .clk           (clk),
    .write         (write_enable),
    .write_address (write_address_pin),
    .write_data    (write_data_pin[63:0]),
    .read          (read_enable),
    .read_address  (read_address_pin),
    .read_data     (read_data[63:0])
  );

  // READ DATA
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
      row_valid <= 1'b0;
      row_end <= 1'b0;
    end else begin
      data_valid <= read_enable;
      row_valid <= data_valid;
      if (data_valid) begin
        row_end <= data_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      data_end <= read_end;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      row_data <= read_data;
    end
  end

  // The lane number is a control output, so it is known from reset on.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_lane <= '0;
      row_lane <= '0;
    end else begin
      if (read_enable) begin
        data_lane <= read_lane;
      end
      if (data_valid) begin
        row_lane <= data_lane;
      end
    end
  end

endmodule
