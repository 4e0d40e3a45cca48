// Configuration registers written from ingress port 0.
module amc_configuration
  import amc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic config_take,
  input  logic [DEST_BITS-1:0] head_destination,
  input  logic [3:0] head_register,
  input  logic [ADDRESS_BITS-1:0] head_value,
  output logic [TIMEOUT_BITS-1:0] timeout,
  output logic [PRESSURE_BITS-1:0] pressure,
  output logic [INJECT_BITS-1:0] inject,
  output logic table_write,
  output logic [DEST_BITS-1:0] table_destination,
  output logic [ADDRESS_BITS-1:0] table_address
);

  logic write_q;
  logic [3:0] register_q;
  logic [DEST_BITS-1:0] destination_q;
  logic [ADDRESS_BITS-1:0] value_q;

  logic [TIMEOUT_BITS-1:0] timeout_q;
  logic [PRESSURE_BITS-1:0] pressure_q;
  logic [INJECT_BITS-1:0] inject_q;
  logic table_write_q;
  logic [DEST_BITS-1:0] table_destination_q;
  logic [ADDRESS_BITS-1:0] table_address_q;

  logic [TIMEOUT_BITS-1:0] timeout_value;
  logic [PRESSURE_BITS-1:0] pressure_value;

  // WRITE CAPTURE AT PORT 0
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= config_take;
    end
  end

  always_ff @(posedge clk) begin
    if (config_take) begin
      register_q <= head_register;
      destination_q <= head_destination;
      value_q <= head_value;
    end
  end

  // CLAMPS
  assign timeout_value = value_q[TIMEOUT_BITS-1:0] > TIMEOUT_MAX ? TIMEOUT_MAX : value_q[TIMEOUT_BITS-1:0];
  assign pressure_value = value_q[PRESSURE_BITS-1:0] < PRESSURE_MIN ? PRESSURE_MIN : value_q[PRESSURE_BITS-1:0];

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      timeout_q <= TIMEOUT_RESET;
      pressure_q <= PRESSURE_RESET;
      inject_q <= '0;
      table_write_q <= 1'b0;
    end else begin
      if (write_q && register_q == REG_TIMEOUT) begin
        timeout_q <= timeout_value;
      end
      if (write_q && register_q == REG_PRESSURE) begin
        pressure_q <= pressure_value;
      end
      if (write_q && register_q == REG_INJECT) begin
        inject_q <= value_q[INJECT_BITS-1:0];
      end
      table_write_q <= write_q && register_q == REG_ADDRESS;
    end
  end

  // ADDRESS TABLE WRITE
  always_ff @(posedge clk) begin
    if (write_q && register_q == REG_ADDRESS) begin
      table_destination_q <= destination_q;
      table_address_q <= value_q;
    end
  end

  assign timeout = timeout_q;
  assign pressure = pressure_q;
  assign inject = inject_q;
  assign table_write = table_write_q;
  assign table_destination = table_destination_q;
  assign table_address = table_address_q;

endmodule
