# ============================================================================
# model.mk : protocol models and throughput cycle model
# ============================================================================

MODEL_SOURCE   ?= model
MODEL_BUILD    ?= build/model
RUMUR          ?= rumur
RUMUR_THREADS  ?= 4
MODEL_CC       ?= cc
MODEL_CFLAGS   ?= -std=gnu11 -O2 -mcx16
VERILATOR      ?= verilator
VERILATOR_JOBS ?= 2

.PHONY: model model-faults throughput

# ----------------------------------------------------------------------------
# Murphi models
# ----------------------------------------------------------------------------

model: $(MODEL_BUILD)/protocol.log $(MODEL_BUILD)/protocol_successor.log \
       $(MODEL_BUILD)/pipeline.log $(MODEL_BUILD)/pipeline_record.log \
       $(MODEL_BUILD)/pipeline_successor.log \
       $(MODEL_BUILD)/pipeline21.log $(MODEL_BUILD)/pipeline21_record.log \
       $(MODEL_BUILD)/raise_bound.log

$(MODEL_BUILD) $(MODEL_BUILD)/faults:
	mkdir -p $@

# Writes of one reserved entry until release 2.1's count ends it
$(MODEL_BUILD)/raise_bound.log: $(MODEL_SOURCE)/raise_bound.py | $(MODEL_BUILD)
	python3 $< > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	tail -n 3 $@

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(RUMUR_THREADS) --output $@ $<

# A miss finds both ways of its set locked only with three threads and three
# tags in the set. The record run takes those sizes in a single set, because
# two sets at three threads run far past five minutes.
RECORD_SIZES := -e 's/^\(  THREADS *: \)2;/\13;/' \
                -e 's/^\(  SETS *: \)2;/\11;/' \
                -e 's/^\(  TAGS *: \)2;/\13;/'

$(MODEL_BUILD)/pipeline_record.m: $(MODEL_SOURCE)/pipeline.m | $(MODEL_BUILD)
	sed $(RECORD_SIZES) $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 3

# A thread is held by a second record before it is served only with four
# threads and four tags in one set. At that size the message model runs with
# engines that always resend, and the pipeline model with loads only, because
# the full models run far past five minutes there.
PROTOCOL_SUCCESSOR_SIZES := -e 's/^\(  THREADS *: \)3;/\14;/' \
                            -e 's/^\(  LINES *: \)3;/\14;/' \
                            -e 's/^\(  REPLACE *: \)true;/\1false;/'

PIPELINE_SUCCESSOR_SIZES := -e 's/^\(  THREADS *: \)2;/\14;/' \
                            -e 's/^\(  SETS *: \)2;/\11;/' \
                            -e 's/^\(  TAGS *: \)2;/\14;/' \
                            -e 's/^\(  LOADS_ONLY *: \)false;/\1true;/'

$(MODEL_BUILD)/protocol_successor.m: $(MODEL_SOURCE)/protocol.m | $(MODEL_BUILD)
	sed $(PROTOCOL_SUCCESSOR_SIZES) $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 3

$(MODEL_BUILD)/pipeline_successor.m: $(MODEL_SOURCE)/pipeline.m | $(MODEL_BUILD)
	sed $(PIPELINE_SUCCESSOR_SIZES) $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 4

# Release 2.1 raises the count of a reserved line at every probe that writes
# it back. A raise is lost only when two threads other than the owner decide
# in the set within two cycles, so the runs of that rule take three threads
# in one set. At the record sizes the full model runs past five minutes, so
# the record run at release 2.1 is cut to engines that send no flushes.
PIPELINE21_SIZES := -e 's/^\(  THREADS *: \)2;/\13;/' \
                    -e 's/^\(  SETS *: \)2;/\11;/' \
                    -e 's/^\(  RAISE *: \)false;/\1true;/'

PIPELINE21_RECORD_SIZES := $(RECORD_SIZES) \
                           -e 's/^\(  RAISE *: \)false;/\1true;/' \
                           -e 's/^\(  FLUSHES *: \)true;/\1false;/'

$(MODEL_BUILD)/pipeline21.m: $(MODEL_SOURCE)/pipeline.m | $(MODEL_BUILD)
	sed $(PIPELINE21_SIZES) $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 3

$(MODEL_BUILD)/pipeline21_record.m: $(MODEL_SOURCE)/pipeline.m | $(MODEL_BUILD)
	sed $(PIPELINE21_RECORD_SIZES) $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 5

$(MODEL_BUILD)/pipeline_record.c $(MODEL_BUILD)/protocol_successor.c $(MODEL_BUILD)/pipeline_successor.c \
$(MODEL_BUILD)/pipeline21.c $(MODEL_BUILD)/pipeline21_record.c: $(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --quiet --threads $(RUMUR_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	$(abspath $<) > $@.part 2>&1 || { tail -60 $@.part; exit 1; }
	grep -q 'No error found' $@.part
	mv $@.part $@
	@grep 'states,' $@ | sed 's|^[[:space:]]*|$*: |'

# ----------------------------------------------------------------------------
# Seeded faults
# ----------------------------------------------------------------------------

# Every fault must make its model fail with the listed message.
FAULTS := protocol-raw-hold protocol-flush-wait protocol-store-reserve \
          protocol-flush-reservation protocol-lost-store protocol-transient-hit \
          protocol-chain-cut protocol-writeback-stuck \
          protocol-record-hold protocol-record-lapse protocol-record-count \
          protocol-record-free protocol-flush-count protocol-flush-hold \
          protocol-store-count protocol-flush-keep \
          protocol-successor protocol-successor-held protocol-handover-lapse \
          protocol-successor-rename protocol-successor-keep \
          pipeline-fill-hold pipeline-forward pipeline-bubble \
          pipeline-lost-store pipeline-chain-cut \
          pipeline-flush-hold pipeline-flush-count \
          pipeline-record-fold pipeline-flush-rewrite pipeline-record-hold \
          pipeline-record-lapse pipeline-record-free \
          pipeline-successor pipeline-successor-held pipeline-handover-lapse \
          pipeline-handover-fold pipeline-successor-rename \
          pipeline21-raise pipeline21-lost-raise pipeline21-raise-end \
          pipeline21-flush-raise pipeline21-early-end pipeline21-record-raise

model_file_protocol           := $(MODEL_SOURCE)/protocol.m
model_file_pipeline           := $(MODEL_SOURCE)/pipeline.m
model_file_pipeline_record    := $(MODEL_BUILD)/pipeline_record.m
model_file_protocol_successor := $(MODEL_BUILD)/protocol_successor.m
model_file_pipeline_successor := $(MODEL_BUILD)/pipeline_successor.m
model_file_pipeline21         := $(MODEL_BUILD)/pipeline21.m
model_file_pipeline21_record  := $(MODEL_BUILD)/pipeline21_record.m

fault_model_protocol-raw-hold           := protocol
fault_edit_protocol-raw-hold            := s/^\(  RAW_HOLD *: \)true;/\1false;/
fault_expect_protocol-raw-hold          := read of a line passed its pending writeback

fault_model_protocol-flush-wait         := protocol
fault_edit_protocol-flush-wait          := s/^\(  FLUSH_WAIT *: \)true;/\1false;/
fault_expect_protocol-flush-wait        := flush answered OK before memory held the line

fault_model_protocol-store-reserve      := protocol
fault_edit_protocol-store-reserve       := s/^\(  STORE_RESERVE *: \)true;/\1false;/
fault_expect_protocol-store-reserve     := reserved line lost before its owner resent the store

fault_model_protocol-flush-reservation  := protocol
fault_edit_protocol-flush-reservation   := s/^\(  RESERVATION_SURVIVES_FLUSH *: \)false;/\1true;/
fault_expect_protocol-flush-reservation := reserved line lost before its owner resent the store

fault_model_protocol-lost-store         := protocol
fault_edit_protocol-lost-store          := s/^  tags\[w\]\.current := true;/  tags[w].current := false;/
fault_expect_protocol-lost-store        := load hit returned stale data

fault_model_protocol-transient-hit      := protocol
fault_edit_protocol-transient-hit       := s/^    if tags\[i\]\.state != INVALID & tags\[i\]\.line = l then/    if tags[i].state != INVALID \& tags[i].state != TRANSIENT \& tags[i].line = l then/
fault_expect_protocol-transient-hit     := one copy of a line in the set

fault_model_protocol-chain-cut          := protocol
fault_edit_protocol-chain-cut           := s/^      done := isundefined(link\[t\]\.next);/      done := true;/
fault_expect_protocol-chain-cut         := liveness property "every request is answered" violated

fault_model_protocol-writeback-stuck    := protocol
fault_edit_protocol-writeback-stuck     := s/^  wb_count > 0$$/  wb_count > 0 \& false/
fault_expect_protocol-writeback-stuck   := deadlock

fault_model_protocol-record-hold        := protocol
fault_edit_protocol-record-hold         := s/^  elsif miss_record.valid & !recorded then/  elsif false then/
fault_expect_protocol-record-hold       := recorded thread refused for want of a victim after a way was freed

fault_model_protocol-record-lapse       := protocol
fault_edit_protocol-record-lapse        := s/^  if miss_record.count = BOUND then/  if false then/
fault_expect_protocol-record-lapse      := more than BOUND misses held by one record

fault_model_protocol-record-count       := protocol
fault_edit_protocol-record-count        := s/^  miss_record.count := miss_record.count + 1;/  miss_record.count := miss_record.count;/
fault_expect_protocol-record-count      := more than BOUND misses held by one record

fault_model_protocol-record-free        := protocol
fault_edit_protocol-record-free         := s/^   & (link\[t\].valid | engine\[t\].op = FLUSH | hit | can_allocate()) then/   \& false then/
fault_expect_protocol-record-free       := miss record outlives the recorded miss

fault_model_protocol-flush-count        := protocol
fault_edit_protocol-flush-count         := s/^      tags\[w\].count := tags\[w\].count + 1;/      tags[w].count := tags[w].count;/
fault_expect_protocol-flush-count       := more than BOUND flushes refused by one reservation

fault_model_protocol-flush-hold         := protocol
fault_edit_protocol-flush-hold          := s/^    elsif hit & tags\[w\].reserved & tags\[w\].owner != t & tags\[w\].count < BOUND then/    elsif false then/
fault_expect_protocol-flush-hold        := reservation ended before BOUND flushes were refused

fault_model_protocol-store-count        := protocol
fault_edit_protocol-store-count         := s/^      store_hit(w, l);/      store_hit(w, l); if tags[w].reserved then tags[w].count := 0; end;/
fault_expect_protocol-store-count       := more than BOUND flushes refused by one reservation

fault_model_protocol-flush-keep         := protocol
fault_edit_protocol-flush-keep          := s/^      tags\[w\].count := tags\[w\].count + 1;/      tags[w].count := tags[w].count + 1; clear_entry(w);/
fault_expect_protocol-flush-keep        := reserved line lost before its owner resent the store

fault_model_protocol-successor          := protocol_successor
fault_edit_protocol-successor           := s/^\(  SUCCESSOR *: \)true;/\1false;/
fault_expect_protocol-successor         := thread held again by a later record before it was served

fault_model_protocol-successor-held     := protocol_successor
fault_edit_protocol-successor-held      := /^      name_successor(t);$$/d
fault_expect_protocol-successor-held    := named thread passed over at the hand-over of its record

fault_model_protocol-handover-lapse     := protocol_successor
fault_edit_protocol-handover-lapse      := /^procedure hold_miss/,/^end;/s/^    release_record();/    free_record();/
fault_expect_protocol-handover-lapse    := thread held again by a later record before it was served

fault_model_protocol-successor-rename   := protocol
fault_edit_protocol-successor-rename    := s/^  if SUCCESSOR & !miss_record.successor_valid then/  if SUCCESSOR then/
fault_expect_protocol-successor-rename  := named thread passed over at the hand-over of its record

fault_model_protocol-successor-keep     := protocol
fault_edit_protocol-successor-keep      := /^procedure release_record/,/^end;/{/successor_valid := false;/d;/undefine miss_record.successor;/d}
fault_expect_protocol-successor-keep    := miss record outlives the recorded miss

fault_model_pipeline-fill-hold          := pipeline
fault_edit_pipeline-fill-hold           := s/^\(  FILL_HOLD *: \)true;/\1false;/
fault_expect_pipeline-fill-hold         := two accesses to one data SRAM at one edge

fault_model_pipeline-forward            := pipeline
fault_edit_pipeline-forward             := s/^\(  FORWARD *: \)true;/\1false;/
fault_expect_pipeline-forward           := one copy of a line in a set

fault_model_pipeline-bubble             := pipeline
fault_edit_pipeline-bubble              := s/^  bubble := two_reads;/  bubble := false;/
fault_expect_pipeline-bubble            := two accesses to one data SRAM at one edge

fault_model_pipeline-lost-store         := pipeline
fault_edit_pipeline-lost-store          := s/^  data\[s\]\[w\]\[d\] := true;/  data[s][w][d] := false;/
fault_expect_pipeline-lost-store        := load hit returned stale data

fault_model_pipeline-chain-cut          := pipeline
fault_edit_pipeline-chain-cut           := s/^  last := isundefined(link\[t\]\.next);/  last := true;/
fault_expect_pipeline-chain-cut         := liveness property "every request is answered" violated

fault_model_pipeline-flush-hold         := pipeline
fault_edit_pipeline-flush-hold          := s/^      if view\[w\].reserved & view\[w\].owner != t & view\[w\].count < BOUND then/      if false then/
fault_expect_pipeline-flush-hold        := reservation ended before BOUND flushes were refused

fault_model_pipeline-flush-count        := pipeline
fault_edit_pipeline-flush-count         := s/^        view\[w\].count := view\[w\].count + 1;/        view[w].count := view[w].count;/
fault_expect_pipeline-flush-count       := more than BOUND flushes refused by one reservation

fault_model_pipeline-record-fold        := pipeline_record
fault_edit_pipeline-record-fold         := s/^\(  RECORD_FOLD *: \)true;/\1false;/
fault_expect_pipeline-record-fold       := record match registered before the record changed

fault_model_pipeline-flush-rewrite      := pipeline_record
fault_edit_pipeline-flush-rewrite       := s/^        view\[w\].count := view\[w\].count + 1;/& changed := false;/
fault_expect_pipeline-flush-rewrite     := more than BOUND flushes refused by one reservation

fault_model_pipeline-record-hold        := pipeline_record
fault_edit_pipeline-record-hold         := s/^  if stage.record_set & !recorded then/  if false then/
fault_expect_pipeline-record-hold       := recorded thread refused for want of a victim after a way was freed

fault_model_pipeline-record-lapse       := pipeline_record
fault_edit_pipeline-record-lapse        := s/^  if miss_record.count = BOUND then/  if false then/
fault_expect_pipeline-record-lapse      := more than BOUND misses held by one record

fault_model_pipeline-record-free        := pipeline_record
fault_edit_pipeline-record-free         := s/^  if recorded & !(stage.record_set .*) then/  if false then/
fault_expect_pipeline-record-free       := miss record outlives the recorded miss

fault_model_pipeline-successor          := pipeline_successor
fault_edit_pipeline-successor           := s/^\(  SUCCESSOR *: \)true;/\1false;/
fault_expect_pipeline-successor         := thread held again by a later record before it was served

fault_model_pipeline-successor-held     := pipeline_successor
fault_edit_pipeline-successor-held      := /^      name_successor(t);$$/d
fault_expect_pipeline-successor-held    := named thread passed over at the hand-over of its record

fault_model_pipeline-handover-lapse     := pipeline_successor
fault_edit_pipeline-handover-lapse      := /^procedure hold_miss/,/^end;/s/^    release_record();/    free_record();/
fault_expect_pipeline-handover-lapse    := thread held again by a later record before it was served

fault_model_pipeline-handover-fold      := pipeline_record
fault_edit_pipeline-handover-fold       := s/^    seen := miss_record;/    seen := miss_record; if before.valid then seen.thread := before.thread; end;/
fault_expect_pipeline-handover-fold     := record match registered before the record changed

fault_model_pipeline-successor-rename   := pipeline_record
fault_edit_pipeline-successor-rename    := s/^  if SUCCESSOR & !miss_record.successor_valid then/  if SUCCESSOR then/
fault_expect_pipeline-successor-rename  := named thread passed over at the hand-over of its record

fault_model_pipeline21-raise            := pipeline21
fault_edit_pipeline21-raise             := /^        raise_count(view\[written\], op = FLUSH & changed);$$/d
fault_expect_pipeline21-raise           := reservation seen after 3 x (BOUND+1) writes of its entry

fault_model_pipeline21-lost-raise       := pipeline21
fault_edit_pipeline21-lost-raise        := s/^\(  ENDING *: \)3 \* (BOUND + 1);/\1BOUND + 1;/
fault_expect_pipeline21-lost-raise      := reservation seen after 3 x (BOUND+1) writes of its entry

# Every loss within the window also comes before BOUND + 1 writes, so this
# fault turns the count check off to show the window fail on its own.
fault_model_pipeline21-raise-end        := pipeline21
fault_edit_pipeline21-raise-end         := s/^    if entry.count < BOUND then/    if false then/;s/^      if engine\[t\].writes <= BOUND then/      if false then/
fault_expect_pipeline21-raise-end       := reserved line lost within the window of its first raise

fault_model_pipeline21-flush-raise      := pipeline21
fault_edit_pipeline21-flush-raise       := s/^        raise_count(view\[written\], op = FLUSH & changed);/        raise_count(view[written], false);/
fault_expect_pipeline21-flush-raise     := reserved line lost before BOUND + 1 writes of its entry

fault_model_pipeline21-early-end        := pipeline21
fault_edit_pipeline21-early-end         := s/^    if entry.count < BOUND then/    if entry.count < BOUND - 1 then/
fault_expect_pipeline21-early-end       := reserved line lost before BOUND + 1 writes of its entry

fault_model_pipeline21-record-raise     := pipeline21_record
fault_edit_pipeline21-record-raise      := /^        raise_count(view\[written\], op = FLUSH & changed);$$/d
fault_expect_pipeline21-record-raise    := reservation seen after 3 x (BOUND+1) writes of its entry

model-faults: $(FAULTS:%=$(MODEL_BUILD)/faults/%.log)

# A sed that matches nothing would leave a passing model, so it stops here.
$(MODEL_BUILD)/faults/%.m: $(model_file_protocol) $(model_file_pipeline) $(model_file_pipeline_record) \
                          $(model_file_protocol_successor) $(model_file_pipeline_successor) \
                          $(model_file_pipeline21) $(model_file_pipeline21_record) | $(MODEL_BUILD)/faults
	sed -e '$(fault_edit_$*)' $(model_file_$(fault_model_$*)) > $@
	! cmp -s $@ $(model_file_$(fault_model_$*))

$(MODEL_BUILD)/faults/%.log: $(MODEL_BUILD)/faults/%.m
	$(RUMUR) --quiet --threads $(RUMUR_THREADS) --output $(MODEL_BUILD)/faults/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/faults/$*.verifier $(MODEL_BUILD)/faults/$*.c -lpthread
	! $(abspath $(MODEL_BUILD)/faults/$*.verifier) > $@.part 2>&1
	grep -q -F '$(fault_expect_$*)' $@.part
	mv $@.part $@
	@echo "$*: failed as expected ($(fault_expect_$*))"

# ----------------------------------------------------------------------------
# Throughput cycle model
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/throughput/throughput: $(MODEL_SOURCE)/throughput.sv | $(MODEL_BUILD)
	$(VERILATOR) --binary -j $(VERILATOR_JOBS) -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	  --Mdir $(MODEL_BUILD)/throughput -o throughput $<

throughput: $(MODEL_BUILD)/throughput/throughput
	$< | grep -v '^- ' | tee $(MODEL_BUILD)/throughput.log

# One credit too many must overflow a bank queue. The dirty bubbles stall
# issue long enough for the queue to fill to its credit count.
model-faults: $(MODEL_BUILD)/faults/throughput-extra-credit.log

$(MODEL_BUILD)/faults/throughput-extra-credit.log: $(MODEL_SOURCE)/throughput.sv | $(MODEL_BUILD)/faults
	sed -e 's/^\(      free_credits\[b\] *= \)queue_depth;/\1queue_depth + 1;/' $< > $(MODEL_BUILD)/faults/throughput_extra_credit.sv
	! cmp -s $< $(MODEL_BUILD)/faults/throughput_extra_credit.sv
	$(VERILATOR) --binary -j $(VERILATOR_JOBS) -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module throughput \
	  --Mdir $(MODEL_BUILD)/faults/throughput -o throughput $(MODEL_BUILD)/faults/throughput_extra_credit.sv
	! $(abspath $(MODEL_BUILD)/faults/throughput/throughput) +queue_depth=4 +response_depth=7 +dirty_per_mille=50 +cycles=2000 > $@.part 2>&1
	grep -q -F 'queue overflow' $@.part
	mv $@.part $@
	@echo "throughput-extra-credit: failed as expected (queue overflow)"

# One landing credit too many must overflow a landing buffer. The overflow
# needs a landing head held for several cycles, which a short run can miss.
model-faults: $(MODEL_BUILD)/faults/throughput-extra-landing-credit.log

$(MODEL_BUILD)/faults/throughput-extra-landing-credit.log: $(MODEL_SOURCE)/throughput.sv | $(MODEL_BUILD)/faults
	sed -e 's/^\(      landing_credits\[b\] *= \)landing_depth;/\1landing_depth + 1;/' $< > $(MODEL_BUILD)/faults/throughput_extra_landing_credit.sv
	! cmp -s $< $(MODEL_BUILD)/faults/throughput_extra_landing_credit.sv
	$(VERILATOR) --binary -j $(VERILATOR_JOBS) -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module throughput \
	  --Mdir $(MODEL_BUILD)/faults/throughput_landing -o throughput $(MODEL_BUILD)/faults/throughput_extra_landing_credit.sv
	! $(abspath $(MODEL_BUILD)/faults/throughput_landing/throughput) +queue_depth=4 +response_depth=7 +landing_depth=3 +cycles=100000 > $@.part 2>&1
	grep -q -F 'landing buffer overflow' $@.part
	mv $@.part $@
	@echo "throughput-extra-landing-credit: failed as expected (landing buffer overflow)"
