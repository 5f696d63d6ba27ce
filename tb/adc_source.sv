timeunit 1ns;
timeprecision 1ps;

module adc_source (
  input  wire         adc_clk,
  output logic [11:0] a_data,
  output logic        a_fsync,
  output logic [11:0] b_data,
  output logic        b_fsync
);

  localparam int MAX_WORDS = 1 << 16;

  logic [11:0] words_a [MAX_WORDS];
  logic [11:0] words_b [MAX_WORDS];
  int    length = 0;                               // words per bus in the case files
  int    skew = 0;                                 // bus B frame 0 starts at this bus A cycle
  bit    random_data = 0;                          // random words instead of the case files

  real   drive_delay = 20.0;                       // inside the 5 to 55 ns input budget
  bit    running = 0;
  int    cycle = 0;                                // bus A word on the bus now (element = cycle mod 32)
  realtime drive_time = 0;                         // when the word of cycle went on the bus

  // fault injection, consumed at the next frame of the bus
  bit    short_a = 0;
  bit    short_b = 0;
  bit    drop_sync_a = 0;
  bit    drop_sync_b = 0;
  int    origin_a = 0;                             // shifts the frame boundary after a fault
  int    origin_b = 0;

  initial begin
    a_data = '0;
    a_fsync = 0;
    b_data = '0;
    b_fsync = 0;
  end

  function automatic int load(string directory);
    int fd;
    string path_a;
    string path_b;

    path_a = {directory, "/adc_a.hex"};
    path_b = {directory, "/adc_b.hex"};
    foreach (words_a[i]) begin
      words_a[i] = '0;
      words_b[i] = '0;
    end
    fd = $fopen(path_a, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    fd = $fopen(path_b, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    $readmemh(path_a, words_a);
    $readmemh(path_b, words_b);
    return 1;
  endfunction

  function automatic void set_length(int frames);
    length = frames * 32;
  endfunction

  // BUS WORDS
  // Past the end of a file the bus keeps framing with zero data, so the part
  // sees no fault while the last lines drain.
  function automatic void drive_word();
    int element_a;
    int element_b;
    int index_b;

    element_a = (cycle - origin_a) % 32;
    if (element_a < 0)
      element_a += 32;
    a_fsync = (element_a == 0);
    if (a_fsync && drop_sync_a) begin
      a_fsync = 0;
      drop_sync_a = 0;
    end
    if (element_a == 20 && short_a) begin
      a_fsync = 1;
      origin_a = cycle;
      short_a = 0;
    end
    if (random_data)
      a_data = 12'($urandom);
    else
      a_data = (cycle >= 0 && cycle < length) ? words_a[cycle] : 12'd0;

    index_b = cycle - skew;
    element_b = (index_b - origin_b) % 32;
    if (element_b < 0)
      element_b += 32;
    b_fsync = (index_b >= 0 && element_b == 0);
    if (b_fsync && drop_sync_b) begin
      b_fsync = 0;
      drop_sync_b = 0;
    end
    if (index_b >= 0 && element_b == 20 && short_b) begin
      b_fsync = 1;
      origin_b = index_b;
      short_b = 0;
    end
    if (random_data)
      b_data = 12'($urandom);
    else
      b_data = (index_b >= 0 && index_b < length) ? words_b[index_b] : 12'd0;
  endfunction

  function automatic void quiet();
    a_data = '0;
    a_fsync = 0;
    b_data = '0;
    b_fsync = 0;
  endfunction

  // Start the stream so that its first word is sampled at the next adc_clk
  // edge. The first word belongs to bus A cycle min(0, skew).
  task automatic start();
    origin_a = 0;
    origin_b = 0;
    short_a = 0;
    short_b = 0;
    drop_sync_a = 0;
    drop_sync_b = 0;
    cycle = (skew < 0) ? skew : 0;
    #(drive_delay);
    drive_word();
    drive_time = $realtime;
    running = 1;
  endtask

  task automatic stop();
    running = 0;
    quiet();
  endtask

  always @(posedge adc_clk) begin
    if (running) begin
      #(drive_delay);
      if (running) begin
        cycle++;
        drive_word();
        drive_time = $realtime;
      end
    end
  end

  // time of the adc_clk edge that samples the word of a later cycle
  function automatic realtime edge_time(int target, real period);
    return drive_time - drive_delay + (target - cycle + 1) * period;
  endfunction

endmodule
