module mbx_apb
  import mbx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // apb3 slave
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  // configuration copy, held while copy_request is high
  output logic copy_request,
  output logic [CORES-1:0] copy_enable,
  output logic [CREDIT_W-1:0] copy_credit_limit,
  output logic [CORES-1:0] copy_clear_sequence,
  output logic [CORES-1:0] copy_clear_drop,

  // from the core clock domain
  input  logic copy_acknowledge,
  input  logic config_valid,
  input  logic [CORES-1:0] error_sequence,
  input  logic [CORES-1:0] error_drop
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_ENABLE = 12'h004;
  localparam logic [11:0] ADDRESS_CREDIT_LIMIT = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_ERROR_SEQUENCE = 12'h010;
  localparam logic [11:0] ADDRESS_ERROR_DROP = 12'h014;
  localparam logic [11:0] ADDRESS_PARAMETERS = 12'h018;

  localparam logic [31:0] ID_VALUE = 32'h4D42_5801;
  localparam logic [CREDIT_W-1:0] LIMIT_MIN = CREDIT_W'(WORDS);
  localparam logic [CREDIT_W-1:0] LIMIT_MAX = CREDIT_W'(POOL);
  localparam logic [31:0] PARAMETERS_VALUE = {11'd0, LIMIT_MAX, 4'd0, 4'(WORDS), 8'(SLOTS)};

  // core domain inputs
  logic acknowledge;
  logic core_valid;
  logic [CORES-1:0] sticky_sequence;
  logic [CORES-1:0] sticky_drop;

  // The acknowledge synchronizer resets to 1, so that after an APB reset no
  // copy starts before the core side has been seen with its acknowledge low.
  mbx_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_sync_acknowledge (
    .clk(clk),
    .rst_n(rst_n),
    .in(copy_acknowledge),
    .out(acknowledge)
  );

  // The status synchronizers have no reset, so that a read in the first
  // cycle after an APB reset already returns the core side's state.
  mbx_sync #(
    .WIDTH(1)
  ) u_sync_config_valid (
    .clk(clk),
    .rst_n(1'b1),
    .in(config_valid),
    .out(core_valid)
  );

  mbx_sync #(
    .WIDTH(CORES)
  ) u_sync_error_sequence (
    .clk(clk),
    .rst_n(1'b1),
    .in(error_sequence),
    .out(sticky_sequence)
  );

  mbx_sync #(
    .WIDTH(CORES)
  ) u_sync_error_drop (
    .clk(clk),
    .rst_n(1'b1),
    .in(error_drop),
    .out(sticky_drop)
  );

  // address decode
  logic write;
  logic write_enable;
  logic write_credit_limit;
  logic write_error_sequence;
  logic write_error_drop;
  logic write_config;

  assign pready = rst_n;
  assign write = psel & penable & pwrite & pready;
  assign write_enable = write & (paddr == ADDRESS_ENABLE);
  assign write_credit_limit = write & (paddr == ADDRESS_CREDIT_LIMIT);
  assign write_error_sequence = write & (paddr == ADDRESS_ERROR_SEQUENCE);
  assign write_error_drop = write & (paddr == ADDRESS_ERROR_DROP);
  assign write_config = write_enable | write_credit_limit | write_error_sequence | write_error_drop;

  // credit limit clamp
  logic [CREDIT_W-1:0] limit_value;

  always_comb begin
    if (pwdata < 32'(LIMIT_MIN)) begin
      limit_value = LIMIT_MIN;
    end else if (pwdata > 32'(LIMIT_MAX)) begin
      limit_value = LIMIT_MAX;
    end else begin
      limit_value = pwdata[CREDIT_W-1:0];
    end
  end

  // copy handshake
  logic [CORES-1:0] enable_q;
  logic [CREDIT_W-1:0] credit_limit_q;
  logic [CORES-1:0] clear_sequence_q;
  logic [CORES-1:0] clear_drop_q;
  logic pending_q;
  logic request_q;
  logic start;
  logic finish;
  logic busy;

  // A core side without a valid copy, after its own reset, asks for one
  // through the synchronized config_valid.
  assign start = !request_q & !acknowledge & (pending_q | !core_valid);
  assign finish = request_q & acknowledge;
  assign busy = pending_q | request_q | acknowledge | !core_valid;

  // registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '1;
      credit_limit_q <= LIMIT_MAX;
      clear_sequence_q <= '0;
      clear_drop_q <= '0;
      pending_q <= 1'b1;
      request_q <= 1'b0;
    end else begin
      if (write_enable) begin
        enable_q <= pwdata[CORES-1:0];
      end

      if (write_credit_limit) begin
        credit_limit_q <= limit_value;
      end

      // A copy takes the clear masks when it starts, and the held copy carries them from then
      // on, so a clear written while that copy is in flight stays in the mask for the next one.
      clear_sequence_q <= (clear_sequence_q & ~{CORES{start}})
                        | ({CORES{write_error_sequence}} & pwdata[CORES-1:0]);
      clear_drop_q <= (clear_drop_q & ~{CORES{start}})
                    | ({CORES{write_error_drop}} & pwdata[CORES-1:0]);

      pending_q <= (pending_q & !start) | write_config;

      if (start) begin
        request_q <= 1'b1;
      end else if (finish) begin
        request_q <= 1'b0;
      end
    end
  end

  // held copy
  always_ff @(posedge clk) begin
    if (start) begin
      copy_enable <= enable_q;
      copy_credit_limit <= credit_limit_q;
      copy_clear_sequence <= clear_sequence_q;
      copy_clear_drop <= clear_drop_q;
    end
  end

  assign copy_request = request_q;

  // read data
  logic [31:0] read_data;
  logic mapped;

  always_comb begin
    mapped = 1'b1;
    read_data = '0;
    case (paddr)
      ADDRESS_ID: read_data = ID_VALUE;
      ADDRESS_ENABLE: read_data[CORES-1:0] = enable_q;
      ADDRESS_CREDIT_LIMIT: read_data[CREDIT_W-1:0] = credit_limit_q;
      ADDRESS_STATUS: read_data[1:0] = {core_valid, busy};
      ADDRESS_ERROR_SEQUENCE: read_data[CORES-1:0] = sticky_sequence;
      ADDRESS_ERROR_DROP: read_data[CORES-1:0] = sticky_drop;
      ADDRESS_PARAMETERS: read_data = PARAMETERS_VALUE;
      default: mapped = 1'b0;
    endcase
  end

  // read data register
  // A transfer waiting in its access phase keeps loading, so that an access
  // held across the reset release reads the registers' reset values.
  logic selected;

  assign selected = psel & !(penable & pready);

  always_ff @(posedge clk) begin
    if (selected) begin
      prdata <= read_data;
    end else if (!rst_n) begin
      prdata <= '0;
    end
  end

  always_ff @(posedge clk) begin
    pslverr <= selected & !mapped;
  end

endmodule
