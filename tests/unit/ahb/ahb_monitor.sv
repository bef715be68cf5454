// AHB-Lite slave protocol monitor

module ahb_monitor #(
  parameter int MAX_WAIT = 200
) (
  input logic       hclk,
  input logic       hresetn,
  input logic       hsel,
  input logic [1:0] htrans,
  input logic       hready,
  input logic       hreadyout,
  input logic       hresp
);

  logic owned = 1'b0;
  logic active = 1'b0;
  logic was_reset = 1'b1;
  logic first_error = 1'b0;
  int   wait_count = 0;
  int   reset_edges = 0;
  logic reset_settled = 1'b0;

  // Count a reset from the middle of a cycle, so that one asserted at an edge counts from the next
  always @(negedge hclk) begin
    reset_settled <= !hresetn;
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      // Check that the slave is ready from the second edge of a reset
      if (reset_edges > 0) begin
        assert (hreadyout)
          else $error("monitor: hreadyout low during reset");
      end
      reset_edges <= reset_settled ? reset_edges + 1 : reset_edges;
      owned       <= 1'b0;
      active      <= 1'b0;
      first_error <= 1'b0;
      wait_count  <= 0;
      was_reset   <= 1'b1;
    end else begin
      was_reset   <= 1'b0;
      reset_edges <= 0;

      // Check that the response is known
      assert (!$isunknown({hreadyout, hresp}))
        else $error("monitor: response unknown after reset");

      // Check the two-cycle ERROR response
      if (first_error) begin
        assert (hresp && hreadyout)
          else $error("monitor: ERROR first cycle not followed by the second");
      end
      if (owned && hresp && hreadyout) begin
        assert (first_error)
          else $error("monitor: ERROR with hreadyout high in its first cycle");
      end
      first_error <= owned && hresp && !hreadyout;

      // Check the response outside a data phase of ours
      if (!owned && !was_reset) begin
        assert (hreadyout && !hresp)
          else $error("monitor: slave not idle OKAY outside its data phase");
      end

      // Check the response to IDLE and BUSY transfers
      if (owned && !active) begin
        assert (hreadyout && !hresp)
          else $error("monitor: IDLE or BUSY transfer not given a zero-wait OKAY");
      end

      // Bound the wait states
      if (owned && !hreadyout) begin
        wait_count <= wait_count + 1;
        assert (wait_count < MAX_WAIT)
          else $error("monitor: data phase longer than %0d cycles", MAX_WAIT);
      end else begin
        wait_count <= 0;
      end

      // Follow the data phase
      if (hready) begin
        owned  <= hsel;
        active <= hsel && htrans[1];
      end
    end
  end

endmodule
