module core_registers
  import freshet_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        request,
  input  logic                        request_write,
  input  logic [4:0]                  request_index,
  input  logic [31:0]                 request_data,
  output logic                        acknowledge,
  output logic [31:0]                 acknowledge_data,
  input  logic                        slot_start,
  output logic                        config_stall,
  output logic                        stream_enable,
  output logic [3:0]                  symbol_a,
  output logic [3:0]                  symbol_b,
  output logic                        dmrs_scid,
  output logic [15:0]                 dmrs_id,
  output logic [8:0]                  crs_cell,
  output logic [13:0]                 crs_mask,
  output logic [1:0]                  crs_phase,
  output logic [10:0]                 crs_low,
  output logic [10:0]                 crs_high,
  output logic [4:0]                  slot_number,
  output logic [11:0]                 lambda_h,
  output logic [2:0]                  tap_class,
  output logic                        cfg_write,
  output logic [2:0]                  cfg_address,
  output logic [31:0]                 cfg_data,
  input  logic [PARTITIONS-1:0]       cfg_ready,
  output logic                        bist_start,
  input  logic                        bist_running,
  input  logic                        bist_finished,
  input  logic [12:0]                 bist_cycles,
  input  logic [PARTITIONS-1:0][31:0] bist_signatures
);

  localparam logic [4:0] CONTROL = 5'd2;
  localparam logic [4:0] DMRS = 5'd4;
  localparam logic [4:0] CRS_CELL = 5'd5;
  localparam logic [4:0] CRS_TONES = 5'd6;
  localparam logic [4:0] SLOT = 5'd7;
  localparam logic [4:0] FIT = 5'd8;
  localparam logic [4:0] TABLE_ADDR = 5'd9;
  localparam logic [4:0] TABLE_LO = 5'd10;
  localparam logic [4:0] TABLE_HI = 5'd11;
  localparam logic [4:0] BIST_CONTROL = 5'd12;
  localparam logic [4:0] BIST_STATUS = 5'd13;
  localparam logic [4:0] BIST_CYCLES = 5'd14;

  // cfg_ready is read once TABLE_WRITE has crossed the spine, spent four cycles at the pin and
  // come back through the spine and the all_ready register
  localparam int READY_DELAY = 2 * SPINE_STAGES + 5;
  localparam int WAIT_WIDTH = $clog2(READY_DELAY + 1);

  typedef enum logic [2:0] {
    IDLE,
    TABLE_HIGH,
    TABLE_WRITE,
    TABLE_WAIT,
    ACKNOWLEDGE
  } state_t;

  state_t                state;
  logic                  request_seen;
  logic                  accept;
  logic                  write;
  logic                  abandoned;
  logic                  table_done;
  logic                  all_ready;
  logic [WAIT_WIDTH-1:0] ready_wait;
  logic                  control_enable;
  logic [4:0]            slot_value;
  logic [8:0]            table_address;
  logic [31:0]           table_low;
  logic [31:0]           table_high;
  logic [31:0]           read_value;
  logic                  slot_write;
  logic [1:0]            stall_age;
  logic [1:0]            slot_write_age;

  synchronizer #(
    .STAGES (2)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign accept = state == IDLE && request_seen;
  assign write = accept && request_write;
  assign table_done = state == TABLE_WAIT && ready_wait == '0 && all_ready;

  // request handshake
  // a request that falls before it is done was dropped by an hclk reset, so the access is
  // finished without an acknowledge and a request that rises meanwhile is taken as a new one
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (write && request_index == TABLE_HI) begin
            state <= TABLE_HIGH;
          end else if (accept) begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end

        TABLE_HIGH: begin
          state <= TABLE_WRITE;
          abandoned <= abandoned || !request_seen;
        end

        TABLE_WRITE: begin
          state <= TABLE_WAIT;
          abandoned <= abandoned || !request_seen;
        end

        TABLE_WAIT: begin
          abandoned <= abandoned || !request_seen;
          if (table_done) begin
            if (abandoned || !request_seen) begin
              state <= IDLE;
            end else begin
              state <= ACKNOWLEDGE;
              acknowledge <= 1'b1;
            end
          end
        end

        ACKNOWLEDGE: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end

        default: begin : unused_state
          state <= IDLE;
          acknowledge <= 1'b0;
        end
      endcase
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      control_enable <= 1'b0;
      symbol_a <= RESET_SYMBOL_A;
      symbol_b <= RESET_SYMBOL_B;
      dmrs_scid <= 1'b0;
      dmrs_id <= 16'd0;
      crs_cell <= 9'd0;
      crs_mask <= RESET_CRS_MASK;
      crs_phase <= 2'd0;
      crs_low <= RESET_CRS_LOW;
      crs_high <= RESET_CRS_HIGH;
      slot_value <= 5'd0;
      lambda_h <= RESET_LAMBDA_H;
      tap_class <= 3'd0;
      table_low <= 32'd0;
      table_high <= 32'd0;
    end else if (write) begin
      case (request_index)
        CONTROL: begin
          control_enable <= request_data[0];
        end

        DMRS: begin
          symbol_a <= request_data[3:0];
          symbol_b <= request_data[7:4];
          dmrs_scid <= request_data[8];
          dmrs_id <= request_data[31:16];
        end

        CRS_CELL: begin
          crs_cell <= request_data[8:0];
          crs_mask <= request_data[29:16];
        end

        CRS_TONES: begin
          crs_phase <= request_data[1:0];
          crs_low <= request_data[14:4];
          crs_high <= request_data[26:16];
        end

        SLOT: begin
          slot_value <= request_data[4:0];
        end

        FIT: begin
          lambda_h <= request_data[11:0];
          tap_class <= request_data[18:16];
        end

        TABLE_LO: begin
          table_low <= request_data;
        end

        TABLE_HI: begin
          table_high <= request_data;
        end

        default: begin
        end
      endcase
    end
  end

  // slot-start stall
  // a per-slot write in cycle w reaches the generators' start registers for a slot start
  // popped at w + 4 and the partitions' pending copies for one popped at w + 2. the stall
  // holds the ingress in w + 2 and w + 3, so every slot start takes the write in both or in
  // neither: w <= x - 2 gives the slot popped in x the new value, w >= x - 1 the next slot.
  assign slot_write = write && request_index == SLOT;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_age <= 2'd0;
      slot_write_age <= 2'd0;
    end else begin
      stall_age <= {stall_age[0], write && (request_index == DMRS || request_index == CRS_CELL ||
                                            request_index == CRS_TONES || request_index == SLOT ||
                                            request_index == FIT)};
      slot_write_age <= {slot_write_age[0], slot_write};
    end
  end

  assign config_stall = |stall_age;

  // slot number
  // slot_start follows the pop in x by a cycle. a SLOT write in x - 1 or x came after the
  // generators sampled the number for that slot, so the written number is kept for the
  // next slot rather than counted past.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_number <= 5'd0;
    end else if (slot_write) begin
      slot_number <= request_data[4:0];
    end else if (slot_start && slot_write_age == 2'd0) begin
      slot_number <= slot_number == 5'd9 ? 5'd0 : slot_number + 5'd1;
    end
  end

  // table address
  always_ff @(posedge clk) begin
    if (rst) begin
      table_address <= 9'd0;
    end else if (write && request_index == TABLE_ADDR) begin
      table_address <= request_data[8:0];
    end else if (table_done) begin
      table_address <= table_address + 9'd1;
    end
  end

  // cfg broadcast
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_write <= 1'b0;
    end else begin
      cfg_write <= state == TABLE_HIGH || state == TABLE_WRITE;
      if (write) begin
        case (request_index)
          DMRS, CRS_CELL, CRS_TONES, FIT, TABLE_HI: cfg_write <= 1'b1;
          default: cfg_write <= 1'b0;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == TABLE_HIGH) begin
      cfg_address <= 3'd5;
      cfg_data <= table_high;
    end else if (state == TABLE_WRITE) begin
      cfg_address <= 3'd6;
      cfg_data <= {23'd0, table_address};
    end else if (write) begin
      case (request_index)
        DMRS: begin
          cfg_address <= 3'd0;
          cfg_data <= {24'd0, request_data[7:0]};
        end

        CRS_CELL: begin
          cfg_address <= 3'd1;
          cfg_data <= {18'd0, request_data[29:16]};
        end

        CRS_TONES: begin
          cfg_address <= 3'd2;
          cfg_data <= {5'd0, request_data[26:16], 1'b0, request_data[14:4], 2'd0, request_data[1:0]};
        end

        FIT: begin
          cfg_address <= 3'd3;
          cfg_data <= {13'd0, request_data[18:16], 4'd0, request_data[11:0]};
        end

        TABLE_HI: begin
          cfg_address <= 3'd4;
          cfg_data <= table_low;
        end

        default: begin
        end
      endcase
    end
  end

  // table write completion
  always_ff @(posedge clk) begin
    all_ready <= &cfg_ready;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_wait <= '0;
    end else if (state == TABLE_WRITE) begin
      ready_wait <= WAIT_WIDTH'(READY_DELAY);
    end else if (ready_wait != '0) begin
      ready_wait <= ready_wait - 1'b1;
    end
  end

  // memory BIST start and enable
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_start <= 1'b0;
      stream_enable <= 1'b0;
    end else begin
      bist_start <= write && request_index == BIST_CONTROL && request_data[0] && !control_enable && !bist_running;
      stream_enable <= control_enable && !bist_running;
    end
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    case (request_index)
      CONTROL: read_value = {31'd0, control_enable};
      DMRS: read_value = {dmrs_id, 7'd0, dmrs_scid, symbol_b, symbol_a};
      CRS_CELL: read_value = {2'd0, crs_mask, 7'd0, crs_cell};
      CRS_TONES: read_value = {5'd0, crs_high, 1'b0, crs_low, 2'd0, crs_phase};
      SLOT: read_value = {27'd0, slot_value};
      FIT: read_value = {13'd0, tap_class, 4'd0, lambda_h};
      TABLE_ADDR: read_value = {23'd0, table_address};
      TABLE_LO: read_value = table_low;
      TABLE_HI: read_value = table_high;
      BIST_STATUS: read_value = {30'd0, bist_finished, bist_running};
      BIST_CYCLES: read_value = {19'd0, bist_cycles};
      default: begin
        if (request_index[4:3] == 2'b10) begin
          read_value = bist_signatures[request_index[2:0]];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (accept && !request_write) begin
      acknowledge_data <= read_value;
    end
  end

endmodule
