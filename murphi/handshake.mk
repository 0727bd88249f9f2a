# ============================================================================
# handshake.mk : model check of the register handshake
# ============================================================================

# Run from the repository root, or include from the top Makefile:
#   make -f murphi/handshake.mk handshake
# The broken variants must report a violation and so fail.

HANDSHAKE_MODEL   := murphi/handshake.m
HANDSHAKE_BUILD   ?= build/periph/murphi
HANDSHAKE_THREADS ?= 4
HANDSHAKE_TIMEOUT ?= 300

.PHONY: handshake handshake-broken handshake-broken-data handshake-broken-start \
        handshake-broken-raise handshake-broken-clear

handshake: $(HANDSHAKE_BUILD)/handshake.bin
handshake-broken: $(HANDSHAKE_BUILD)/handshake_no_guard.bin
handshake-broken-data: $(HANDSHAKE_BUILD)/handshake_data_reset.bin
handshake-broken-start: $(HANDSHAKE_BUILD)/handshake_no_start.bin
handshake-broken-raise: $(HANDSHAKE_BUILD)/handshake_raise_reset.bin
handshake-broken-clear: $(HANDSHAKE_BUILD)/handshake_no_clear.bin

handshake handshake-broken handshake-broken-data handshake-broken-start \
handshake-broken-raise handshake-broken-clear:
	@status=0; timeout $(HANDSHAKE_TIMEOUT) $< > $(HANDSHAKE_BUILD)/$@.log 2>&1 || status=$$?; \
	grep -A2 'error trace for the error' $(HANDSHAKE_BUILD)/$@.log || true; \
	grep -E 'No error found|error\(s\) found|states, ' $(HANDSHAKE_BUILD)/$@.log || true; \
	grep -q 'No error found' $(HANDSHAKE_BUILD)/$@.log || status=1; \
	exit $$status

# Model variants
$(HANDSHAKE_BUILD)/handshake.m: $(HANDSHAKE_MODEL)
	mkdir -p $(@D)
	cp $< $@

$(HANDSHAKE_BUILD)/handshake_no_guard.m: $(HANDSHAKE_MODEL)
	mkdir -p $(@D)
	sed 's/^\(  GUARD_CYCLES *\): 3;/\1: 0;/' $< > $@
	! cmp -s $< $@

$(HANDSHAKE_BUILD)/handshake_data_reset.m: $(HANDSHAKE_MODEL)
	mkdir -p $(@D)
	sed 's/^\(  HELD_DATA_RESET *\): false;/\1: true;/' $< > $@
	! cmp -s $< $@

$(HANDSHAKE_BUILD)/handshake_no_start.m: $(HANDSHAKE_MODEL)
	mkdir -p $(@D)
	sed 's/^\(  START_DELAY *\): 5;/\1: 0;/' $< > $@
	! cmp -s $< $@

$(HANDSHAKE_BUILD)/handshake_raise_reset.m: $(HANDSHAKE_MODEL)
	mkdir -p $(@D)
	sed 's/^\(  HELD_ENABLE_RESET *\): false;/\1: true;/' $< > $@
	! cmp -s $< $@

$(HANDSHAKE_BUILD)/handshake_no_clear.m: $(HANDSHAKE_MODEL)
	mkdir -p $(@D)
	sed 's/^\(  CORE_CLEARS_REGISTER *\): true;/\1: false;/' $< > $@
	! cmp -s $< $@

# Verifier build
$(HANDSHAKE_BUILD)/%.c: $(HANDSHAKE_BUILD)/%.m
	rumur --threads $(HANDSHAKE_THREADS) $< --output $@

$(HANDSHAKE_BUILD)/%.bin: $(HANDSHAKE_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
