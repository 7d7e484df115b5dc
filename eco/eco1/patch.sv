// Revision 1 as logic between the base layout's registers. The ECO maps it
// onto spare cells: the inputs are register outputs and the old next states
// of the registers that change, the outputs their new next states.

module eco1_patch (
  input  logic [7:0] addr,
  input  logic       access,
  input  logic       access_we,
  input  logic [1:0] read_state,
  input  logic       wdata5,
  input  logic       usf_valid,
  input  logic [3:0] mods,
  input  logic       mixed,
  input  logic       mask,
  input  logic       rdata0_base,
  input  logic       rdata5_base,
  input  logic       irq_base,
  output logic       rdata0,
  output logic       rdata5,
  output logic       irq_next,
  output logic       mixed_next,
  output logic       mask_next
);

  // Decode, as in the register bank
  logic write;
  logic read_value;
  logic clear;
  logic mixed_event;

  assign write = access && access_we;
  assign read_value = !access_we && read_state != 2'd2;
  assign clear = write && addr == 8'h03 && wdata5;
  assign mixed_event = usf_valid && mods != 4'b0000 && mods != 4'b1111;

  // INT_STATUS.MIXED and INT_MASK bit 5
  assign mixed_next = mixed_event || (mixed && !clear);
  assign mask_next = (write && addr == 8'h04) ? wdata5 : mask;

  // Interrupt, from the next status and the present mask
  assign irq_next = irq_base || (mixed_next && mask);

  // Read data: ID bit 0, and bit 5 of INT_STATUS and INT_MASK
  assign rdata0 = rdata0_base || (read_value && addr == 8'h00);
  assign rdata5 = rdata5_base || (read_value && ((addr == 8'h03 && mixed) || (addr == 8'h04 && mask)));

endmodule
