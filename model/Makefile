root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
out := $(root)/build/model
source := $(root)/model/release.m
threads := 4

.PHONY: model findings clean

# safety run with commands at any cycle, then the drain run for deadlock
model:
	mkdir -p $(out)
	cp $(source) $(out)/release.m
	sed 's/^  SETUP_FIRST : false;/  SETUP_FIRST : true;/' $(source) > $(out)/drain.m
	grep -q '^  SETUP_FIRST : true;' $(out)/drain.m
	rumur --threads $(threads) --output $(out)/release.c $(out)/release.m
	cc -O2 -mcx16 -o $(out)/release $(out)/release.c
	rumur --threads $(threads) --output $(out)/drain.c $(out)/drain.m
	cc -O2 -mcx16 -o $(out)/drain $(out)/drain.c
	timeout 900 $(out)/release > $(out)/release.log || { tail -80 $(out)/release.log; exit 1; }
	grep -E "No error found|states, " $(out)/release.log
	timeout 600 $(out)/drain > $(out)/drain.log || { tail -80 $(out)/drain.log; exit 1; }
	grep -E "No error found|states, " $(out)/drain.log

# each literal reading of the contract must still give its counterexample
define literal
	sed 's/^  $(1) : true;/  $(1) : false;/' $(source) > $(out)/$(2).m
	grep -q '^  $(1) : false;' $(out)/$(2).m
	rumur --threads $(threads) --output $(out)/$(2).c $(out)/$(2).m
	cc -O2 -mcx16 -o $(out)/$(2) $(out)/$(2).c
	! timeout 120 $(out)/$(2) > $(out)/$(2).log
	grep -q '$(3)' $(out)/$(2).log
	@echo '$(2): $(3)'
endef

findings:
	mkdir -p $(out)
	$(call literal,GUARD_FLAGS,stale_flags,granted row is complete)
	$(call literal,CLEAR_ON_DISABLE,kept_rows,a masked finger wrote the row after it joined)
	$(call literal,NEED_FINGER,no_finger,granted row is complete)
	$(call literal,SKIP_ROWS,zero_rows,no row without a pair is read after a disable)
	$(call literal,RETIREMENT,no_retirement,no pair number wraps against the read pointer)

clean:
	rm -rf $(out)
