BUILD ?= ../build/formal
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
LIMIT ?= 300

MODELS := store_pipeline input_order

store_pipeline_flags := --deadlock-detection stuttering
input_order_flags := --deadlock-detection stuck

.PHONY: all mutants clean $(MODELS)

all: $(MODELS)

# MODEL RUNS
# A run passes only on the verifier's own clean summary, so a missing tool, a
# crash or the time limit fails it.

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) $($*_flags) --colour off --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(MODELS): %: $(BUILD)/%
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q 'No error found' $(BUILD)/$*.log
	sed -n 's/^[[:space:]]*\([0-9]* states, .*\)/$*: \1/p' $(BUILD)/$*.log

# MUTANTS
# Each mutant breaks one rule of a model and must fail with the named message.

write_early_model := store_pipeline
write_early_edit := s@passed > writer\[c\]\.taken@passed >= writer[c].taken@
write_early_expect := overwritten before it was read

rank_at_request_model := store_pipeline
rank_at_request_edit := s@passed := reader\[c\]\.rank;@passed := reader[c].request != NONE ? reader[c].rank + 1 : reader[c].rank;@
rank_at_request_expect := overwritten before it was read

two_in_flight_model := store_pipeline
two_in_flight_edit := s@elsif write_free & writer@elsif writer@
two_in_flight_expect := read of an empty cell

exponent_model := store_pipeline
exponent_edit := s@if k <= block then@if k < block then@
exponent_expect := overwritten before it was read

frame_early_model := store_pipeline
frame_early_edit := s@start := reader\[c\]\.rank = region_cells(c)@start := reader[c].rank >= region_cells(c) - 2@
frame_early_expect := every stored cell belongs to a TI-block in use

channel1_stuck_model := store_pipeline
channel1_stuck_edit := s@& passed > writer\[c\]\.taken &@\& passed > writer[c].taken \& (c = 0 | passed < region_cells(c)) \&@
channel1_stuck_expect := channel 1 keeps reading

both_stuck_model := store_pipeline
both_stuck_edit := s@& passed > writer\[c\]\.taken &@\& passed > writer[c].taken \& passed < region_cells(c) \&@
both_stuck_expect := deadlock

channel0_stuck_model := store_pipeline
channel0_stuck_edit := s@& passed > writer\[c\]\.taken &@\& passed > writer[c].taken \& (c = 1 | passed < region_cells(c)) \&@
channel0_stuck_expect := channel 0 keeps reading

read_order_model := store_pipeline
read_order_edit := s@return (rank % columns(c)) \* rows(c) + rank / columns(c);@return (rank / columns(c)) * rows(c) + rank % columns(c);@
read_order_expect := read out of order

short_block_model := store_pipeline
short_block_edit := s@& writer\[c\]\.taken = block_cells(c)@\& writer[c].taken >= block_cells(c) - 1@
short_block_expect := read of an empty cell

no_settle_model := input_order
no_settle_edit := s@& !issuing & settled()@\& !issuing@
no_settle_expect := cell dropped in a legal order

no_drop_model := input_order
no_drop_edit := s@head < stream_length & !frame_can_start()@false \& head < stream_length \& !frame_can_start()@
no_drop_expect := deadlock

start_early_model := input_order
start_early_edit := s@reader\[p\]\.phase != 0 | held\[p\]@p = Q | reader[p].phase != 0 | held[p]@
start_early_expect := latch while a TI-block is open

no_wait_model := input_order
no_wait_edit := s@writer\[p\]\.open & writer\[p\]\.freed > writer\[p\]\.taken@writer[p].open@
no_wait_expect := overwritten before it was read

short_input_model := input_order
short_input_edit := s@send(P, 3, 0, 3);@@
short_input_expect := every expected cell delivered at the end

slot_order_model := input_order
slot_order_edit := s@p := reader\[P\]\.share > 0 ? P : Q;@p := reader[Q].share > 0 ? Q : P;@
slot_order_expect := read out of order

freed_rank_model := input_order
freed_rank_edit := s@push(to_writer, FREED, p, reader\[p\]\.rank);@push(to_writer, FREED, p, (reader[p].rank + 1) % CELLS);@
freed_rank_expect := rank freed out of order

complete_to_writer_model := input_order
complete_to_writer_edit := s@push(to_sequencer, COMPLETE, p, 0);@push(to_writer, COMPLETE, p, 0);@
complete_to_writer_expect := complete sent to the writer

latch_to_sequencer_model := input_order
latch_to_sequencer_edit := s@push(to_writer, LATCH, p, 0);@push(to_sequencer, LATCH, p, 0);@
latch_to_sequencer_expect := latch or freed sent to the sequencer

held_kept_model := input_order
held_kept_edit := s@      held\[p\] := false;@@
held_kept_expect := read of an empty cell

double_complete_model := input_order
double_complete_edit := s@push(to_sequencer, COMPLETE, p, 0);@push(to_sequencer, COMPLETE, p, 0); push(to_sequencer, COMPLETE, p, 0);@
double_complete_expect := second complete TI-block for one PLP

small_queue_model := input_order
small_queue_edit := s@QUEUE: 12;@QUEUE: 3;@
small_queue_expect := queue overflow

drop_count_model := input_order
drop_count_edit := s@dropped := dropped + 1;@dropped := 1;@
drop_count_expect := R1 order flagged and dropped at the end

no_drop_idle_model := input_order
no_drop_idle_edit := s@head < stream_length & !frame_can_start()@false \& head < stream_length \& !frame_can_start()@;s@^  finished()$$@  true@
no_drop_idle_expect := every case reaches its end

MUTANTS := write_early rank_at_request two_in_flight exponent frame_early channel1_stuck both_stuck \
           channel0_stuck read_order short_block \
           no_settle no_drop start_early no_wait short_input slot_order \
           freed_rank complete_to_writer latch_to_sequencer held_kept double_complete small_queue \
           drop_count no_drop_idle

mutants: $(MUTANTS:%=mutant-%)

mutant-%:
	mkdir -p $(BUILD)/mutants
	sed -e '$($*_edit)' $($*_model).m > $(BUILD)/mutants/$*.m
	! cmp -s $($*_model).m $(BUILD)/mutants/$*.m
	$(RUMUR) $($($*_model)_flags) --colour off --threads $(THREADS) --output $(BUILD)/mutants/$*.c $(BUILD)/mutants/$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/mutants/$* $(BUILD)/mutants/$*.c -lpthread
	! timeout $(LIMIT) $(BUILD)/mutants/$* > $(BUILD)/mutants/$*.log 2>&1
	grep -q '$($*_expect)' $(BUILD)/mutants/$*.log
	@echo "mutant $*: failed as expected ($($*_expect))"

clean:
	rm -rf $(BUILD)
