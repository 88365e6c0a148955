// ----------------------------------------------------------------------
// tse_reference_model.sv      Reference model of the trigger search
// ----------------------------------------------------------------------

package tse_reference_model;

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------

  localparam int COMPARATORS      = 16;
  localparam int COMPARATOR_SLOTS = 16;
  localparam int LEVELS           = 4;
  localparam int SEGMENT_SAMPLES  = 256;
  localparam int BANK_ENTRIES     = 512;

  localparam bit [31:0] IDLE_STATE = 32'h0000_0000;

  // ----------------------------------------------------------------------
  // Engine configuration
  // ----------------------------------------------------------------------

  typedef struct {
    bit [31:0] value;
    bit [31:0] mask;
    bit [31:0] rise;
    bit [31:0] fall;
    bit [15:0] low;
    bit [15:0] high;
    bit [4:0]  offset;
    bit        range_enable;
  } comparator_t;

  typedef struct {
    bit [15:0] select;
    bit        all;
    bit [13:0] count;
    bit [15:0] timeout;
  } level_t;

  typedef struct {
    comparator_t comparator [COMPARATOR_SLOTS];
    level_t      level      [LEVELS];
    bit [1:0]    last;
  } engine_config_t;

  function automatic engine_config_t reset_config();
    engine_config_t config_value;
    foreach (config_value.comparator[c]) begin
      config_value.comparator[c] = '{default: '0};
    end
    foreach (config_value.level[l]) begin
      config_value.level[l] = '{default: '0};
    end
    config_value.last = 0;
    return config_value;
  endfunction

  // Mirror of one write at 0x0100 + address; returns 0 for an address
  // that holds no field.
  function automatic bit apply_config_write(inout engine_config_t config_value,
                                            input bit [7:0] address,
                                            input bit [31:0] data);
    int comparator;
    int level;
    if (address < 8'h80) begin
      comparator = address[7:3];
      case (address[2:0])
        3'd0: config_value.comparator[comparator].value = data;
        3'd1: config_value.comparator[comparator].mask  = data;
        3'd2: config_value.comparator[comparator].rise  = data;
        3'd3: config_value.comparator[comparator].fall  = data;
        3'd4: begin
          config_value.comparator[comparator].low  = data[15:0];
          config_value.comparator[comparator].high = data[31:16];
        end
        3'd5: begin
          config_value.comparator[comparator].offset       = data[4:0];
          config_value.comparator[comparator].range_enable = data[8];
        end
        default: return 0;
      endcase
      return 1;
    end
    if (address < 8'h90) begin
      level = address[3:2];
      case (address[1:0])
        2'd0: begin
          config_value.level[level].select = data[15:0];
          config_value.level[level].all    = data[16];
        end
        2'd1: config_value.level[level].count   = data[13:0];
        2'd2: config_value.level[level].timeout = data[15:0];
        default: return 0;
      endcase
      return 1;
    end
    if (address == 8'h90) begin
      config_value.last = data[1:0];
      return 1;
    end
    return 0;
  endfunction

  // ----------------------------------------------------------------------
  // Comparator
  // ----------------------------------------------------------------------

  function automatic bit comparator_match(input comparator_t comparator,
                                          input bit [31:0] sample,
                                          input bit [31:0] preceding,
                                          input bit preceding_valid);
    bit        value_term;
    bit        rise_term;
    bit        fall_term;
    bit        range_term;
    int        offset;
    bit [15:0] field;

    value_term = ((sample ^ comparator.value) & comparator.mask) == 0;

    if (preceding_valid) begin
      rise_term = (~preceding & sample & comparator.rise) == comparator.rise;
      fall_term = (preceding & ~sample & comparator.fall) == comparator.fall;
    end else begin
      rise_term = comparator.rise == 0;
      fall_term = comparator.fall == 0;
    end

    offset = (comparator.offset > 16) ? 16 : int'(comparator.offset);
    field  = 16'(sample >> offset);
    range_term = !comparator.range_enable || (field >= comparator.low && field <= comparator.high);

    return value_term && rise_term && fall_term && range_term;
  endfunction

  function automatic bit [15:0] comparator_matches(input engine_config_t config_value,
                                                   input bit [31:0] sample,
                                                   input bit [31:0] preceding,
                                                   input bit preceding_valid);
    bit [15:0] matched;
    matched = '0;
    for (int c = 0; c < COMPARATORS; c++) begin
      matched[c] = comparator_match(config_value.comparator[c], sample, preceding, preceding_valid);
    end
    return matched;
  endfunction

  // ----------------------------------------------------------------------
  // Trigger sequencer
  // ----------------------------------------------------------------------

  function automatic bit level_condition(input level_t level, input bit [15:0] matched);
    bit [15:0] select;
    select = level.select & 16'((1 << COMPARATORS) - 1);
    if (select == 0) begin
      return 0;
    end
    if (level.all) begin
      return (matched & select) == select;
    end
    return (matched & select) != 0;
  endfunction

  // One sample of the rule; wide integers so that C + 1 never wraps.
  function automatic bit [31:0] sequencer_step(input engine_config_t config_value,
                                               input bit [31:0] state,
                                               input bit [15:0] matched,
                                               output bit hit);
    int  level;
    int  count;
    int  timer;
    int  count_limit;
    bit  occurred;
    bit  advance;
    bit  started;

    level = state[31:30];
    count = state[29:16];
    timer = state[15:0];
    hit   = 0;

    occurred    = level_condition(config_value.level[level], matched);
    count       = count + occurred;
    count_limit = (config_value.level[level].count == 0) ? 1 : int'(config_value.level[level].count);
    advance     = occurred && count >= count_limit;

    if (advance && level == config_value.last) begin
      hit = 1;
      return IDLE_STATE;
    end
    if (advance) begin
      return {2'(level + 1), 30'd0};
    end

    started = level != 0 || count != 0;
    timer   = started ? ((timer + 1 > 65535) ? 65535 : timer + 1) : 0;
    if (started && config_value.level[level].timeout != 0 && timer >= config_value.level[level].timeout) begin
      return IDLE_STATE;
    end
    return {2'(level), 14'(count), 16'(timer)};
  endfunction

  // ----------------------------------------------------------------------
  // Interrupt registers
  // ----------------------------------------------------------------------

  localparam int INTERRUPT_BITS       = 5;
  localparam int INTERRUPT_BANK0_FULL = 0;
  localparam int INTERRUPT_BANK1_FULL = 1;
  localparam int INTERRUPT_DONE       = 2;
  localparam int INTERRUPT_HIT        = 3;
  localparam int INTERRUPT_REPLAY     = 4;

  typedef bit [INTERRUPT_BITS-1:0] interrupt_t;

  // INTERRUPT_STATUS over one clk cycle. An event of a bit wins over a
  // clear of that bit in the same cycle. START is no input, because it
  // leaves every bit as it is.
  function automatic interrupt_t interrupt_status_step(input interrupt_t status, input interrupt_t events,
                                                       input interrupt_t cleared);
    return (status & ~cleared) | events;
  endfunction

  // Level that the synchronizer carries to reg_interrupt
  function automatic bit interrupt_level(input interrupt_t status, input interrupt_t enable);
    return |(status & enable);
  endfunction

  // ----------------------------------------------------------------------
  // Search
  // ----------------------------------------------------------------------

  // Sequential evaluation of a whole search. samples holds the search's
  // 256 * segment_count samples, preceding the sample before the first.
  // replays counts the segments whose predecessor ended away from idle,
  // which are exactly the ones a speculative start from idle must redo.
  typedef struct {
    bit [31:0] hits[$];
    bit [31:0] end_states[$];
    int        replays;
  } search_result_t;

  function automatic void evaluate_search(input  engine_config_t config_value,
                                          input  bit [23:0] first_segment,
                                          input  int segment_count,
                                          input  bit [31:0] start_state,
                                          input  bit preceding_valid,
                                          input  bit [31:0] preceding,
                                          ref    bit [31:0] samples[$],
                                          output search_result_t result);
    bit [31:0] state;
    bit [31:0] previous;
    bit        previous_valid;
    bit [15:0] matched;
    bit        hit;
    bit [23:0] segment;
    int        index;

    result.hits       = {};
    result.end_states = {};
    result.replays    = 0;

    state          = start_state;
    previous       = preceding;
    previous_valid = preceding_valid;

    for (int s = 0; s < segment_count; s++) begin
      segment = first_segment + 24'(s);
      if (s > 0 && state != IDLE_STATE) begin
        result.replays++;
      end
      for (int offset = 0; offset < SEGMENT_SAMPLES; offset++) begin
        index   = s * SEGMENT_SAMPLES + offset;
        matched = comparator_matches(config_value, samples[index], previous, previous_valid);
        state   = sequencer_step(config_value, state, matched, hit);
        if (hit) begin
          result.hits.push_back({segment, 8'(offset)});
        end
        previous       = samples[index];
        previous_valid = 1;
      end
      result.end_states.push_back(state);
    end
  endfunction

  // Events of a whole search. HIT comes with the first hit written to an
  // index bank, REPLAY with the first replay that REPLAY_COUNT counts, a
  // full flag with the 512th entry of its bank.
  function automatic interrupt_t search_interrupt_events(input search_result_t result);
    interrupt_t events;
    events                       = '0;
    events[INTERRUPT_DONE]       = 1;
    events[INTERRUPT_HIT]        = result.hits.size() != 0;
    events[INTERRUPT_REPLAY]     = result.replays != 0;
    events[INTERRUPT_BANK0_FULL] = result.hits.size() >= BANK_ENTRIES;
    events[INTERRUPT_BANK1_FULL] = result.hits.size() >= 2 * BANK_ENTRIES;
    return events;
  endfunction

endpackage
