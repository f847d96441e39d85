// Stuck-at patterns of the generator's file applied to a netlist through its ports
`timescale 1ns/100fs

// A netlist copy of the fault runs switches its fault on when select holds the fault's number.
package rre_pattern_fault;
  int select = 0;
endpackage

module rre_pattern_tb;

  localparam int CHAINS = `RRE_PATTERN_CHAINS;
  localparam int INPUTS = `RRE_PATTERN_INPUTS;
  localparam int OUTPUTS = `RRE_PATTERN_OUTPUTS;
  localparam int CONSTANTS = `RRE_PATTERN_CONSTANTS;
  localparam int MAX_REPORTED = 20;

  // Ports in the order of the file, through scripts/pattern_dut.py's wrapper
  logic                 scan_clk = 1'b0;
  logic                 scan_en = 1'b1;
  logic [CHAINS-1:0]    scan_in = '0;
  wire  [CHAINS-1:0]    scan_out;
  logic [INPUTS-1:0]    inputs = '0;
  wire  [OUTPUTS-1:0]   outputs;
  logic [CONSTANTS-1:0] constants = '0;

  rre_pattern_dut dut (.*);

  string path;
  int stream;
  string pending;
  int shift;
  int length [CHAINS];
  string output_names [$];
  string constant_names [$];

  // pattern in hand and the unload that the next window compares, as characters
  int number;
  byte load_text [CHAINS][];
  byte unload_text [CHAINS][];
  byte force_text [];
  byte expect_text [];
  int previous_number;
  byte previous [CHAINS][];

  // selection
  int last = -1;
  int every = 1;
  bit stop_at_first;

  // the chain test of the file
  byte test_force [];
  byte test_load [CHAINS][];
  byte test_shift [CHAINS][];
  byte test_unload [CHAINS][];

  // chain test results of the last run
  longint test_compared;
  int test_mismatches;
  int test_unknown;
  string test_first;

  // results of one run
  int applied;
  longint compared;
  int mismatches;
  int unknown;
  string first_mismatch;

  function automatic void split(string line, ref string words [$]);
    int start = -1;
    byte character;
    words.delete();
    for (int index = 0; index <= line.len(); index++) begin
      character = index < line.len() ? line[index] : 8'h20;
      if (character inside {8'h09, 8'h0a, 8'h0d, 8'h20}) begin
        if (start >= 0) words.push_back(line.substr(start, index - 1));
        start = -1;
      end else if (start < 0) begin
        start = index;
      end
    end
  endfunction

  function automatic string strip(string line);
    int size = line.len();
    while (size > 0 && line[size - 1] inside {8'h09, 8'h0a, 8'h0d, 8'h20}) size--;
    return line.substr(0, size - 1);
  endfunction

  // next line that is not blank or a comment; empty at the end of the file
  function automatic string next_line();
    string line;
    if (pending.len() > 0) begin
      line = pending;
      pending = "";
      return line;
    end
    while ($fgets(line, stream)) begin
      line = strip(line);
      if (line.len() > 0 && line[0] != "#") return line;
    end
    return "";
  endfunction

  function automatic void copy_text(string text, ref byte characters []);
    characters = new[text.len()];
    for (int index = 0; index < text.len(); index++) characters[index] = text[index];
  endfunction

  function automatic void check_text(string text, int size, string allowed, string what);
    bit found;
    if (text.len() != size) begin
      $fatal(1, "pattern-sim: %s has %0d characters, expected %0d", what, text.len(), size);
    end
    for (int index = 0; index < size; index++) begin
      found = 1'b0;
      for (int choice = 0; choice < allowed.len(); choice++) found |= text[index] == allowed[choice];
      if (!found) $fatal(1, "pattern-sim: %s has '%c' at %0d", what, text[index], index);
    end
  endfunction

  task automatic open_patterns();
    string line;
    string words [$];
    int chain_count = -1;
    int seen_chains = 0;
    int chain;

    if (stream) $fclose(stream);
    stream = $fopen(path, "r");
    if (!stream) $fatal(1, "pattern-sim: cannot open %s", path);
    pending = "";
    output_names.delete();
    constant_names.delete();
    forever begin
      line = next_line();
      if (line.len() == 0) $fatal(1, "pattern-sim: %s ends before its first pattern", path);
      split(line, words);
      case (words[0])
        "generator", "configuration", "netlist": ;
        "chains": begin
          chain_count = words[1].atoi();
          shift = words[3].atoi();
          if (words.size() != 4 || words[2] != "shift" || chain_count != CHAINS || shift < 1) begin
            $fatal(1, "pattern-sim: '%s' does not fit the wrapper's %0d chains", line, CHAINS);
          end
        end
        "chain": begin
          chain = words[1].atoi();
          if (words.size() != 8 || chain < 0 || chain >= CHAINS) $fatal(1, "pattern-sim: cannot read '%s'", line);
          length[chain] = words[3].atoi();
          seen_chains++;
        end
        "inputs": begin
          if (words[1].atoi() != INPUTS && !(INPUTS == 1 && words[1].atoi() == 0)) begin
            $fatal(1, "pattern-sim: %s inputs in the file, %0d in the wrapper", words[1], INPUTS);
          end
        end
        "outputs": begin
          if (words[1].atoi() != OUTPUTS && !(OUTPUTS == 1 && words[1].atoi() == 0)) begin
            $fatal(1, "pattern-sim: %s outputs in the file, %0d in the wrapper", words[1], OUTPUTS);
          end
          for (int index = 2; index < words.size(); index++) output_names.push_back(words[index]);
        end
        "constant": begin
          if (words.size() != 3 || !(words[2] inside {"0", "1"})) $fatal(1, "pattern-sim: cannot read '%s'", line);
          constants[constant_names.size()] = words[2] == "1";
          constant_names.push_back(words[1]);
        end
        "chaintest": break;
        "pattern": $fatal(1, "pattern-sim: %s has no chain test before its first pattern", path);
        default: $fatal(1, "pattern-sim: cannot read '%s'", line);
      endcase
    end
    if (chain_count != CHAINS || seen_chains != CHAINS) $fatal(1, "pattern-sim: %0d chain lines", seen_chains);
    if (constant_names.size() != CONSTANTS && !(CONSTANTS == 1 && constant_names.size() == 0)) begin
      $fatal(1, "pattern-sim: %0d constants in the file, %0d in the wrapper", constant_names.size(), CONSTANTS);
    end
  endtask

  // the chain test's records, after its chaintest line
  task automatic read_chain_test();
    string line;
    string words [$];
    bit seen [3][CHAINS];
    bit forced;
    int chain;
    int kind;
    string text;

    forever begin
      line = next_line();
      if (line.len() == 0) $fatal(1, "pattern-sim: the chain test has no end line");
      split(line, words);
      case (words[0])
        "load", "shift", "unload": begin
          chain = words.size() == 3 ? words[1].atoi() : -1;
          if (chain < 0 || chain >= CHAINS) $fatal(1, "pattern-sim: cannot read '%.60s' in the chain test", line);
          kind = words[0] == "load" ? 0 : words[0] == "shift" ? 1 : 2;
          check_text(words[2], shift, kind == 2 ? "01X" : "01", $sformatf("chain test %s %0d", words[0], chain));
          case (kind)
            0: copy_text(words[2], test_load[chain]);
            1: copy_text(words[2], test_shift[chain]);
            default: copy_text(words[2], test_unload[chain]);
          endcase
          seen[kind][chain] = 1'b1;
        end
        "force": begin
          text = words.size() > 1 ? words[1] : "";
          check_text(text, words.size() > 1 ? INPUTS : 0, "01", "chain test force");
          copy_text(text, test_force);
          forced = 1'b1;
        end
        "end": break;
        default: $fatal(1, "pattern-sim: cannot read '%.60s' in the chain test", line);
      endcase
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int kind = 0; kind < 3; kind++) begin
        if (!seen[kind][chain]) $fatal(1, "pattern-sim: the chain test lacks a record of chain %0d", chain);
      end
    end
    if (!forced) $fatal(1, "pattern-sim: the chain test lacks its force line");
  endtask

  // one pattern's records; 0 at the end of the file
  function automatic bit read_pattern();
    string line;
    string words [$];
    bit loaded [CHAINS];
    bit unloaded [CHAINS];
    bit forced;
    bit expected;
    int chain;
    string text;

    line = next_line();
    if (line.len() == 0) return 1'b0;
    split(line, words);
    if (words.size() != 2 || words[0] != "pattern") $fatal(1, "pattern-sim: expected a pattern line, read '%s'", line);
    number = words[1].atoi();
    forever begin
      line = next_line();
      if (line.len() == 0) $fatal(1, "pattern-sim: pattern %0d has no end line", number);
      split(line, words);
      case (words[0])
        "load", "unload": begin
          chain = words[1].atoi();
          if (words.size() != 3 || chain < 0 || chain >= CHAINS) $fatal(1, "pattern-sim: cannot read '%.60s'", line);
          if (words[0] == "load") begin
            check_text(words[2], shift, "01", $sformatf("pattern %0d load %0d", number, chain));
            copy_text(words[2], load_text[chain]);
            loaded[chain] = 1'b1;
          end else begin
            check_text(words[2], shift, "01X", $sformatf("pattern %0d unload %0d", number, chain));
            copy_text(words[2], unload_text[chain]);
            unloaded[chain] = 1'b1;
          end
        end
        "force": begin
          text = words.size() > 1 ? words[1] : "";
          check_text(text, words.size() > 1 ? INPUTS : 0, "01", $sformatf("pattern %0d force", number));
          copy_text(text, force_text);
          forced = 1'b1;
        end
        "expect": begin
          text = words.size() > 1 ? words[1] : "";
          check_text(text, words.size() > 1 ? OUTPUTS : 0, "01X", $sformatf("pattern %0d expect", number));
          copy_text(text, expect_text);
          expected = 1'b1;
        end
        "end": break;
        default: $fatal(1, "pattern-sim: cannot read '%.60s' in pattern %0d", line, number);
      endcase
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!loaded[chain] || !unloaded[chain]) $fatal(1, "pattern-sim: pattern %0d lacks chain %0d", number, chain);
    end
    if (!forced || !expected) $fatal(1, "pattern-sim: pattern %0d lacks its force or expect line", number);
    return 1'b1;
  endfunction

  // A fault run counts an unknown value where the file expects 0 or 1 apart, as the generator does not
  // count it detected. In the fault-free run it is a mismatch.
  function automatic void check(byte expected, logic actual, string where);
    if (expected == "X") return;
    compared++;
    if (stop_at_first && actual !== 1'b0 && actual !== 1'b1) begin
      unknown++;
      return;
    end
    if (actual !== (expected == "1")) begin
      mismatches++;
      if (mismatches == 1) first_mismatch = where;
      if (mismatches <= MAX_REPORTED && !stop_at_first) begin
        $display("mismatch %s: %b, expected %c", where, actual, expected);
      end
    end
  endfunction

  // Shift window: scan_out is strobed before each shift clock against the pattern before, and
  // scan_in takes the next load.
  task automatic shift_window(bit unload);
    for (int cycle = 0; cycle < shift; cycle++) begin
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (unload) begin
          check(previous[chain][cycle], scan_out[chain],
                $sformatf("pattern %0d chain %0d cycle %0d", previous_number, chain, cycle));
        end
        scan_in[chain] = load_text[chain][cycle] == "1";
      end
      if (stop_at_first && mismatches > 0) return;
      #3 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
  endtask

  // Held inputs, output strobe, one capture pulse with scan_en low. The file gives no scan_in value for
  // capture, and the generator takes it as unknown, so it is X until the next load.
  task automatic capture();
    #2;
    for (int index = 0; index < INPUTS && index < force_text.size(); index++) inputs[index] = force_text[index] == "1";
    scan_in = 'x;
    #2;
    for (int index = 0; index < OUTPUTS && index < expect_text.size(); index++) begin
      check(expect_text[index], outputs[index], $sformatf("pattern %0d output %s", number, output_names[index]));
    end
    if (stop_at_first && mismatches > 0) return;
    scan_en = 1'b0;
    #2 scan_clk = 1'b1;
    #5 scan_clk = 1'b0;
    #1 scan_en = 1'b1;
  endtask

  // Chain test: the file's inputs, then 2L shift edges with scan_en high and no capture, scan_out
  // compared before each of the last L. Its counts are kept apart from the patterns'.
  task automatic chain_test();
    mismatches = 0;
    compared = 0;
    unknown = 0;
    first_mismatch = "";
    for (int index = 0; index < INPUTS && index < test_force.size(); index++) inputs[index] = test_force[index] == "1";
    scan_en = 1'b1;
    for (int cycle = 0; cycle < 2 * shift; cycle++) begin
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= shift) begin
          check(test_unload[chain][cycle - shift], scan_out[chain],
                $sformatf("chaintest chain %0d cycle %0d", chain, cycle - shift));
        end
        scan_in[chain] = (cycle < shift ? test_load[chain][cycle] : test_shift[chain][cycle - shift]) == "1";
      end
      if (stop_at_first && mismatches > 0) break;
      #3 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
    test_compared = compared;
    test_mismatches = mismatches;
    test_unknown = unknown;
    test_first = first_mismatch;
  endtask

  // Fault runs start from a known state: the fault-free netlist shifts the chain test's load (L edges of
  // the flush) into every chain first, so that a cell that a fault stops holds 0 or 1, not what the run
  // before it left, which may be unknown. The generator credits a chain-test fault only where every start
  // state shows it, so this one must show it too.
  task automatic preload();
    open_patterns();
    read_chain_test();
    for (int index = 0; index < INPUTS && index < test_force.size(); index++) inputs[index] = test_force[index] == "1";
    scan_en = 1'b1;
    for (int cycle = 0; cycle < shift; cycle++) begin
      #2;
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = test_load[chain][cycle] == "1";
      #3 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
  endtask

  // The chain test, all selected patterns up to last (-1: all), and the unload of the final one
  task automatic run(int upto);
    bit unload = 1'b0;

    open_patterns();
    read_chain_test();
    chain_test();
    applied = 0;
    compared = 0;
    mismatches = 0;
    unknown = 0;
    first_mismatch = "";
    while (read_pattern()) begin
      if (upto >= 0 && number > upto) break;
      if (number % every != 0) continue;
      shift_window(unload);
      if (stop_at_first && mismatches > 0) return;
      capture();
      if (stop_at_first && mismatches > 0) return;
      applied++;
      previous_number = number;
      for (int chain = 0; chain < CHAINS; chain++) begin
        previous[chain] = new[shift];
        for (int cycle = 0; cycle < shift; cycle++) previous[chain][cycle] = unload_text[chain][cycle];
      end
      unload = 1'b1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < shift; cycle++) load_text[chain][cycle] = "0";
    end
    if (unload) shift_window(1'b1);
  endtask

  initial begin
    string fault_path;
    int fault_stream;
    int faults;
    int control_last;
    string line;
    string words [$];
    int selects [$];
    int lasts [$];
    string test_verdict;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("patterns=%s", path)) $fatal(1, "pattern-sim: no +patterns=FILE");
    void'($value$plusargs("last=%d", last));
    void'($value$plusargs("every=%d", every));
    if (every < 1) $fatal(1, "pattern-sim: +every=%0d", every);

    // Fault runs: the fault-free netlist first, then each fault of the list until its first mismatch
    if ($value$plusargs("faults=%s", fault_path)) begin
      fault_stream = $fopen(fault_path, "r");
      if (!fault_stream) $fatal(1, "pattern-sim: cannot open %s", fault_path);
      control_last = last;
      while ($fgets(line, fault_stream)) begin
        split(line, words);
        if (words.size() == 0 || words[0][0] == "#") continue;
        if (words.size() != 2) $fatal(1, "pattern-sim: cannot read fault line '%s'", strip(line));
        selects.push_back(words[0].atoi());
        lasts.push_back(words[1] == "all" ? -1 : words[1].atoi());
        if (lasts[$] < 0 || (control_last >= 0 && lasts[$] > control_last)) control_last = lasts[$] < 0 ? -1 : lasts[$];
      end
      $fclose(fault_stream);

      rre_pattern_fault::select = 0;
      run(control_last);
      if (test_mismatches > 0 || test_compared == 0) begin
        $display("FAIL pattern-sim: the fault-free chain test fails, first at %s", test_first);
        $fatal(1, "pattern-sim failed");
      end
      $display("PASS chaintest: %0d bits compared", test_compared);
      if (mismatches > 0 || applied == 0) begin
        $display("FAIL pattern-sim: the fault-free netlist fails, first at %s, %0d patterns", first_mismatch, applied);
        $fatal(1, "pattern-sim failed");
      end
      $display("PASS pattern-sim: %0d patterns, %0d bits compared", applied, compared);

      stop_at_first = 1'b1;
      foreach (selects[index]) begin
        rre_pattern_fault::select = 0;
        preload();
        rre_pattern_fault::select = selects[index];
        run(lasts[index] >= 0 && (last < 0 || lasts[index] < last) ? lasts[index] : last);
        test_verdict = test_mismatches > 0 ? $sformatf("chaintest detected at %s; ", test_first)
                                           : $sformatf("chaintest undetected, %0d bits, %0d unknown; ", test_compared,
                                                       test_unknown);
        if (mismatches > 0) begin
          $display("fault %0d %spatterns detected at %s, %0d bits compared", selects[index], test_verdict,
                   first_mismatch, compared);
        end else begin
          $display("fault %0d %spatterns undetected: %0d patterns, %0d bits compared, %0d unknown", selects[index],
                   test_verdict, applied, compared, unknown);
        end
        faults++;
      end
      $display("faults: %0d run", faults);
      $finish;
    end

    run(last);
    if (test_mismatches == 0 && test_compared > 0 && mismatches == 0 && applied > 0) begin
      $display("PASS pattern-sim: %0d patterns, %0d bits compared, chain test %0d bits", applied,
               compared + test_compared, test_compared);
    end else begin
      $display("FAIL pattern-sim: %0d mismatches in the chain test (%0d bits, first at %s), %0d in %0d patterns %s",
               test_mismatches, test_compared, test_first, mismatches, applied,
               $sformatf("(%0d bits, first at %s)", compared, first_mismatch));
      $fatal(1, "pattern-sim failed");
    end
    $finish;
  end

endmodule
