// Loop-state initialisation after reset.
module afd_fair_init
  import afd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  output logic                         active,
  output logic                         write_enable,
  output logic [GLOBAL_QUEUE_BITS-1:0] write_address,
  output logic                         last,
  output logic                         done
);

  // The first word is written at the first edge out of reset, so the enable
  // takes the reset itself rather than a flop behind it.
  assign write_enable = active && rst_n;
  assign last = write_enable && write_address == '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b1;
      write_address <= '0;
      done <= 1'b0;
    end else if (active) begin
      write_address <= write_address + 1'b1;
      if (last) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
