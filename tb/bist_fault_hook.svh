// -----------------------------------------------------------------------------
// bist_fault_hook.svh       faults planted in a copy of the macro model
// -----------------------------------------------------------------------------
// make bist-faults includes this file into a copy of SRAM_1P_behavioral_bm_bist
// after its array and puts BIST_FAULT_WRITE and BIST_FAULT_READ in place of the
// array's write and read. Each instance takes the faults of the bench's
// bist_fault plusargs that name its bank.

  // ---------------------------------------------------------------------------
  // Faults of this bank
  // ---------------------------------------------------------------------------
  bit stuck_on       = 1'b0;
  int stuck_word     = 0;
  int stuck_bit      = 0;
  bit stuck_value    = 1'b0;

  bit transition_on   = 1'b0;
  int transition_word = 0;
  int transition_bit  = 0;
  bit transition_rise = 1'b0;

  bit decoder_on      = 1'b0;
  int decoder_address = 0;
  int decoder_word    = 0;

  bit coupling_on    = 1'b0;
  int aggressor_word = 0;
  int aggressor_bit  = 0;
  int victim_word    = 0;
  int victim_bit     = 0;
  bit victim_value   = 1'b0;

  // ---------------------------------------------------------------------------
  // Plusargs
  // ---------------------------------------------------------------------------
  function automatic void fault_fields(string text, ref string fields [$]);
    string field = "";
    fields.delete();
    for (int i = 0; i < text.len(); i++)
      if (text.getc(i) == ",") begin
        fields.push_back(field);
        field = "";
      end else
        field = {field, text.substr(i, i)};
    fields.push_back(field);
  endfunction

  // The bank's name stands in the instance path between characters that
  // cannot extend it, whether the netlist kept the hierarchy or escaped it.
  function automatic bit fault_in_bank(string path, string bank);
    int length = bank.len();
    if (length == 0)
      return 1'b0;
    for (int i = 0; i + length <= path.len(); i++) begin
      byte preceding = (i > 0) ? path.getc(i - 1) : ".";
      byte following = (i + length < path.len()) ? path.getc(i + length) : ".";
      if (path.substr(i, i + length - 1) != bank)
        continue;
      if ((preceding >= "a" && preceding <= "z") || (preceding >= "A" && preceding <= "Z") ||
          (preceding >= "0" && preceding <= "9"))
        continue;
      if (following >= "0" && following <= "9")
        continue;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    string path;
    string text;
    string fields [$];
    path = $sformatf("%m");
    if ($value$plusargs("bist_stuck=%s", text)) begin
      fault_fields(text, fields);
      if (fields.size() == 4 && fault_in_bank(path, fields[0])) begin
        stuck_on    = 1'b1;
        stuck_word  = fields[1].atoi();
        stuck_bit   = fields[2].atoi();
        stuck_value = fields[3].atoi() != 0;
        $display("FAULT planted in %s: word %0d bit %0d stuck at %0d", path, stuck_word, stuck_bit,
                 stuck_value);
      end
    end
    if ($value$plusargs("bist_transition=%s", text)) begin
      fault_fields(text, fields);
      if (fields.size() == 4 && fault_in_bank(path, fields[0])) begin
        transition_on   = 1'b1;
        transition_word = fields[1].atoi();
        transition_bit  = fields[2].atoi();
        transition_rise = fields[3].atoi() != 0;
        $display("FAULT planted in %s: word %0d bit %0d fails to %s", path, transition_word,
                 transition_bit, transition_rise ? "rise" : "fall");
      end
    end
    if ($value$plusargs("bist_decoder=%s", text)) begin
      fault_fields(text, fields);
      if (fields.size() == 3 && fault_in_bank(path, fields[0])) begin
        decoder_on      = 1'b1;
        decoder_address = fields[1].atoi();
        decoder_word    = fields[2].atoi();
        $display("FAULT planted in %s: address %0d reaches word %0d", path, decoder_address,
                 decoder_word);
      end
    end
    if ($value$plusargs("bist_coupling=%s", text)) begin
      fault_fields(text, fields);
      if (fields.size() == 6 && fault_in_bank(path, fields[0])) begin
        coupling_on    = 1'b1;
        aggressor_word = fields[1].atoi();
        aggressor_bit  = fields[2].atoi();
        victim_word    = fields[3].atoi();
        victim_bit     = fields[4].atoi();
        victim_value   = fields[5].atoi() != 0;
        $display("FAULT planted in %s: word %0d bit %0d rising sets word %0d bit %0d to %0d", path,
                 aggressor_word, aggressor_bit, victim_word, victim_bit, victim_value);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Array access
  // ---------------------------------------------------------------------------
  // An unknown address stays unknown, as in the kit's model.
  function automatic logic [P_ADDR_WIDTH-1:0] fault_word(logic [P_ADDR_WIDTH-1:0] address);
    if (decoder_on && address === P_ADDR_WIDTH'(decoder_address))
      return P_ADDR_WIDTH'(decoder_word);
    return address;
  endfunction

  function automatic logic [P_DATA_WIDTH-1:0] fault_stored(logic [P_ADDR_WIDTH-1:0] word,
                                                            logic [P_DATA_WIDTH-1:0] value);
    logic [P_DATA_WIDTH-1:0] old = memory[word];
    if (stuck_on && word === P_ADDR_WIDTH'(stuck_word))
      value[stuck_bit] = stuck_value;
    if (transition_on && word === P_ADDR_WIDTH'(transition_word) &&
        old[transition_bit] === !transition_rise && value[transition_bit] === transition_rise)
      value[transition_bit] = old[transition_bit];
    return value;
  endfunction

  function automatic bit fault_couples(logic [P_ADDR_WIDTH-1:0] word, logic [P_DATA_WIDTH-1:0] value);
    logic [P_DATA_WIDTH-1:0] old = memory[word];
    logic [P_DATA_WIDTH-1:0] stored = fault_stored(word, value);
    return coupling_on && word === P_ADDR_WIDTH'(aggressor_word) && old[aggressor_bit] === 1'b0 &&
           stored[aggressor_bit] === 1'b1;
  endfunction

  function automatic logic [P_DATA_WIDTH-1:0] fault_read(logic [P_ADDR_WIDTH-1:0] address);
    logic [P_ADDR_WIDTH-1:0] word = fault_word(address);
    logic [P_DATA_WIDTH-1:0] value = memory[word];
    if (stuck_on && word === P_ADDR_WIDTH'(stuck_word))
      value[stuck_bit] = stuck_value;
    return value;
  endfunction

`define BIST_FAULT_WRITE \
  begin \
    if (fault_couples(fault_word(ADDR_MUX), (memory[fault_word(ADDR_MUX)] & ~BM_MUX) | (DIN_MUX & BM_MUX))) \
      memory[victim_word][victim_bit] <= victim_value; \
    memory[fault_word(ADDR_MUX)] <= \
      fault_stored(fault_word(ADDR_MUX), (memory[fault_word(ADDR_MUX)] & ~BM_MUX) | (DIN_MUX & BM_MUX)); \
  end

`define BIST_FAULT_READ dr_r <= fault_read(ADDR_MUX);
