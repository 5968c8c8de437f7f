// ============================================================================
// power_regulator.sv
// VDD_SW regulator answer with a slow random delay
// ============================================================================

module power_regulator (
  input  logic req,
  output logic ack
);

  // Answer time in ns, drawn afresh for every change of the request
  int rise_min_ns = 300;
  int rise_max_ns = 2500;
  int fall_min_ns = 300;
  int fall_max_ns = 2500;
  int changes     = 0;

  initial begin
    ack = 1'b0;
    forever begin
      if (req === ack) begin
        @(req);
      end else begin
        logic target;
        int   delay_ns;
        int   waited_ns;
        target    = req;
        delay_ns  = target ? $urandom_range(rise_max_ns, rise_min_ns) : $urandom_range(fall_max_ns, fall_min_ns);
        waited_ns = 0;
        while (waited_ns < delay_ns && req === target) begin
          #10;
          waited_ns += 10;
        end
        if (req === target) begin
          ack = target;
          changes++;
        end
      end
    end
  end

endmodule
