package gb_macro_pins;

  localparam int MAX_MACROS = 16;
  localparam int MAX_MESSAGES = 100;

  // REGISTERED MODELS
  int count = 0;
  int bits [MAX_MACROS] = '{default: 0};
  string names [MAX_MACROS];

  // COUNTS
  int unsigned edges [MAX_MACROS] = '{default: 0};
  int unsigned accesses [MAX_MACROS] = '{default: 0};

  // BIST ENTRY CHECK
  bit checking = 1'b0;     // reset has acted on the pins
  bit scan_shift = 1'b0;   // the pins move at will
  logic [3:0] men_history [MAX_MACROS] = '{default: 4'h0};
  int samples [MAX_MACROS] = '{default: 0};
  logic bist_en_last [MAX_MACROS] = '{default: 1'b0};
  int unsigned errors = 0;
  string messages [$];

  function automatic int register(input int width, input string name);
    int index;
    index = count;
    count++;
    if (index < MAX_MACROS) begin
      bits[index] = width;
      names[index] = name;
    end
    return index;
  endfunction

  function automatic void report(input string message);
    errors++;
    if (messages.size() < MAX_MESSAGES)
      messages.push_back(message);
  endfunction

  // COUNT AND G7
  // A_MEN must be low at the four edges before the first one with A_BIST_EN high, and while it is high.
  function automatic void clock_edge(input int index, input logic men, input logic bist_en);
    if (index < 0 || index >= MAX_MACROS || index >= count)
      return;
    edges[index]++;
    if (men === 1'b1)
      accesses[index]++;

    if (checking && !scan_shift) begin
      if (bist_en === 1'b1 && bist_en_last[index] !== 1'b1) begin
        for (int back = 0; back < 4 && back < samples[index]; back++)
          if (men_history[index][back] !== 1'b0)
            report($sformatf("G7: %s (256x%0d) sampled A_MEN high %0d A_CLK edges before it first sampled A_BIST_EN high",
                             names[index], bits[index], back + 1));
      end
      if (bist_en === 1'b1 && men !== 1'b0)
        report($sformatf("G7: %s (256x%0d) sampled A_MEN high with A_BIST_EN high", names[index], bits[index]));
      if (samples[index] < 4)
        samples[index]++;
    end else begin
      samples[index] = 0;
    end
    men_history[index] = {men_history[index][2:0], men};
    bist_en_last[index] = bist_en;
  endfunction

endpackage
