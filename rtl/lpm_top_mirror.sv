// Error status mirror

module lpm_top_mirror (
  input  logic        clk_core,
  input  logic        error_rst_n,
  input  logic [31:0] corrected_count,
  input  logic [31:0] uncorrected_count,
  input  logic [16:0] location,
  output logic        rearm,

  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        rearm_request,
  output logic [31:0] mirror_corrected,
  output logic [31:0] mirror_uncorrected,
  output logic [16:0] mirror_location,
  output logic        corrected_changed,
  output logic        uncorrected_changed
);

  logic [31:0] held_corrected;
  logic [31:0] held_uncorrected;
  logic [16:0] held_location;
  logic request;
  logic acknowledge_sync;

  logic request_sync;
  logic acknowledge;
  logic loaded;
  logic take;
  logic compare;
  logic [31:0] previous_corrected;
  logic [31:0] previous_uncorrected;

  logic rearm_toggle;
  logic rearm_sync;
  logic rearm_seen;

  // Hold a copy until pclk has taken it, then copy again
  always_ff @(posedge clk_core) begin
    if (!error_rst_n)
      request <= 1'b0;
    else if (acknowledge_sync == request)
      request <= !request;
  end

  always_ff @(posedge clk_core) begin
    if (acknowledge_sync == request) begin
      held_corrected <= corrected_count;
      held_uncorrected <= uncorrected_count;
      held_location <= location;
    end
  end

  lpm_sync u_request_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(request),
    .q(request_sync)
  );

  lpm_sync u_acknowledge_sync (
    .clk(clk_core),
    .rst_n(error_rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // Take the copy into the mirrors
  assign take = request_sync != acknowledge;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      mirror_corrected <= '0;
      mirror_uncorrected <= '0;
      mirror_location <= '0;
      acknowledge <= 1'b0;
      loaded <= 1'b0;
    end else if (take) begin
      mirror_corrected <= held_corrected;
      mirror_uncorrected <= held_uncorrected;
      mirror_location <= held_location;
      acknowledge <= request_sync;
      loaded <= 1'b1;
    end
  end

  // Compare each new copy with the one before, one pclk cycle after the take
  // The held words reach only the mirrors' inputs, so the crossing is a plain load, and the
  // comparison sees pclk flops alone.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      previous_corrected <= '0;
      previous_uncorrected <= '0;
      compare <= 1'b0;
    end else begin
      compare <= take && loaded;
      if (take) begin
        previous_corrected <= mirror_corrected;
        previous_uncorrected <= mirror_uncorrected;
      end
    end
  end

  assign corrected_changed = compare && mirror_corrected != previous_corrected;
  assign uncorrected_changed = compare && mirror_uncorrected != previous_uncorrected;

  // Carry rearm requests back as a toggle
  always_ff @(posedge pclk) begin
    if (!apb_rst_n)
      rearm_toggle <= 1'b0;
    else if (rearm_request)
      rearm_toggle <= !rearm_toggle;
  end

  lpm_sync u_rearm_sync (
    .clk(clk_core),
    .rst_n(error_rst_n),
    .d(rearm_toggle),
    .q(rearm_sync)
  );

  always_ff @(posedge clk_core) begin
    if (!error_rst_n)
      rearm_seen <= 1'b0;
    else
      rearm_seen <= rearm_sync;
  end

  assign rearm = rearm_sync != rearm_seen;

endmodule
