// Capture of one ADC bus into decimated I/Q samples.
module adc_front #(
  parameter bit PRIMARY = 1'b1
) (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [11:0] data,
  input  logic        fsync,
  input  logic        frame_started_in,    // primary's state, read by bus B
  input  logic [1:0]  frame_phase_in,
  input  logic [4:0]  frame_group_in,
  input  logic [4:0]  frame_element_in,
  output logic        frame_started,
  output logic [1:0]  frame_phase,
  output logic [4:0]  frame_group,
  output logic [4:0]  frame_element,
  output logic        sample_valid,
  output logic [37:0] sample_word,
  output logic        fault_toggle
);

  // PAD REGISTERS
  logic [11:0] data_q;
  logic        fsync_q;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      data_q  <= '0;
      fsync_q <= 1'b0;
    end else begin
      data_q  <= data;
      fsync_q <= fsync;
    end
  end

  // FRAME STATE
  // Element, phase and group reset to the last element of group 31, phase 3,
  // so that the first frame sync starts phase 0 of group 0 through the
  // ordinary increment and raises no frame fault.
  logic [4:0] element;
  logic       beyond;     // past element 31, samples dropped
  logic [1:0] phase;
  logic [4:0] group;
  logic       active;     // current frame belongs to a group
  logic       started;

  logic [1:0] sync_phase;
  logic [4:0] sync_group;
  logic       sync_active;

  always_comb begin
    if (PRIMARY) begin
      sync_active = 1'b1;
      sync_phase  = phase + 2'd1;
      sync_group  = group + {4'd0, phase == 2'd3};
    end else if (!frame_started_in) begin
      sync_active = 1'b0;
      sync_phase  = frame_phase_in;
      sync_group  = frame_group_in;
    end else if (frame_element_in < 5'd16) begin
      sync_active = 1'b1;
      sync_phase  = frame_phase_in;
      sync_group  = frame_group_in;
    end else begin
      sync_active = 1'b1;
      sync_phase  = frame_phase_in + 2'd1;
      sync_group  = frame_group_in + {4'd0, frame_phase_in == 2'd3};
    end
  end

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      element      <= 5'd31;
      beyond       <= 1'b0;
      phase        <= 2'd3;
      group        <= 5'd31;
      active       <= 1'b0;
      started      <= 1'b0;
      fault_toggle <= 1'b0;
    end else if (fsync_q) begin
      element <= 5'd0;
      beyond  <= 1'b0;
      phase   <= sync_phase;
      group   <= sync_group;
      active  <= sync_active;
      started <= 1'b1;
      if (started && (beyond || element != 5'd31)) begin
        fault_toggle <= !fault_toggle;
      end
    end else if (element == 5'd31) begin
      beyond <= 1'b1;
    end else begin
      element <= element + 5'd1;
    end
  end

  assign frame_started = started || (PRIMARY && fsync_q);
  assign frame_phase   = phase;
  assign frame_group   = group;
  assign frame_element = element;

  // SAMPLE OF THIS EDGE
  logic       take;
  logic [1:0] take_phase;
  logic [4:0] take_group;
  logic [4:0] take_element;

  assign take         = fsync_q ? sync_active : (active && !beyond && element != 5'd31);
  assign take_phase   = fsync_q ? sync_phase : phase;
  assign take_group   = fsync_q ? sync_group : group;
  assign take_element = fsync_q ? 5'd0 : element + 5'd1;

  // ELEMENT HISTORY
  // x1 is shifted in at phase 1 and x2 at phase 2, and both shift out at
  // phase 3, so after 32 clean samples the last entry is the element at hand.
  logic [11:0] x1_line [32];
  logic [11:0] x2_line [32];
  logic        shift_x1;
  logic        shift_x2;

  assign shift_x1 = take && take_phase[0];
  assign shift_x2 = take && take_phase[1];

  always_ff @(posedge adc_clk) begin
    if (shift_x1) begin
      x1_line[0] <= data_q;
      for (int k = 1; k < 32; k++) begin
        x1_line[k] <= x1_line[k-1];
      end
    end
  end

  always_ff @(posedge adc_clk) begin
    if (shift_x2) begin
      x2_line[0] <= data_q;
      for (int k = 1; k < 32; k++) begin
        x2_line[k] <= x2_line[k-1];
      end
    end
  end

  // I/Q FORMATION
  logic [13:0] i_value;
  logic [13:0] q_value;

  assign i_value = 14'd0 - {x2_line[31][11], x2_line[31], 1'b0};
  assign q_value = {{2{x1_line[31][11]}}, x1_line[31]} - {{2{data_q[11]}}, data_q};

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      sample_valid <= 1'b0;
      sample_word  <= '0;
    end else begin
      sample_valid <= take && take_phase == 2'd3;
      if (take && take_phase == 2'd3) begin
        sample_word <= {take_group, take_element, i_value, q_value};
      end
    end
  end

endmodule
