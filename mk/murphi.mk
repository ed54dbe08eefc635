# Murphi models of the sequence, window and credit rules, run by rumur outside CI

MURPHI_DIR := model/murphi
MURPHI_BUILD ?= $(BUILD)/murphi
MURPHI_MODELS ?= messages pipeline
MURPHI_THREADS ?= 4
MURPHI_TIMEOUT ?= 300
MURPHI_BREAK ?=
RUMUR ?= rumur
MURPHI_CC ?= cc
MURPHI_CFLAGS ?= -O2 -mcx16

# A broken variant sets the model's BREAK constant to BREAK_<NAME>, and runs only the models that have it.
MURPHI_VARIANT := $(if $(MURPHI_BREAK),BREAK_$(shell echo '$(MURPHI_BREAK)' | tr a-z A-Z),BREAK_NONE)

.PHONY: model
model:
	@command -v $(RUMUR) > /dev/null || { echo "model: FAIL, rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(MURPHI_BUILD)
	@status=0; ran=0; \
	for name in $(MURPHI_MODELS); do \
	  source=$(MURPHI_DIR)/$$name.m; \
	  if ! grep -q "^  $(MURPHI_VARIANT) :" $$source; then \
	    echo "model $$name: skipped, it has no variant $(MURPHI_VARIANT)"; continue; \
	  fi; \
	  ran=1; \
	  work=$(MURPHI_BUILD)/$$name-$(MURPHI_VARIANT); \
	  sed 's/^  BREAK : BREAK_NONE;/  BREAK : $(MURPHI_VARIANT);/' $$source > $$work.m; \
	  grep -q "^  BREAK : $(MURPHI_VARIANT);" $$work.m || { echo "model $$name: FAIL, no BREAK constant"; status=1; continue; }; \
	  $(RUMUR) --threads $(MURPHI_THREADS) --deadlock-detection off --output $$work.c $$work.m \
	    && $(MURPHI_CC) $(MURPHI_CFLAGS) -o $$work $$work.c -lpthread \
	    || { echo "model $$name: FAIL, build"; status=1; continue; }; \
	  start=$$(date +%s); \
	  timeout $(MURPHI_TIMEOUT) $$work > $$work.log 2>&1; code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $$work.log | tail -1); \
	  trace=$$(grep -c -e '^Rule .* fired\.$$' -e '^Startstate .* fired\.$$' $$work.log); \
	  if [ $$code -eq 0 ] && grep -q "No error found" $$work.log; then \
	    echo "model $$name $(MURPHI_VARIANT): PASS, $$states states, $$seconds s"; \
	  elif [ $$code -eq 124 ]; then \
	    echo "model $$name $(MURPHI_VARIANT): FAIL, time-out after $$seconds s"; status=1; \
	  elif grep -q "error(s) found" $$work.log; then \
	    echo "model $$name $(MURPHI_VARIANT): FAIL, $$states states, $$seconds s, trace of $$trace steps"; \
	    grep -A2 "error trace for the error" $$work.log | sed -n 3p; \
	    grep -m1 "property .* violated:" $$work.log; \
	    status=1; \
	  else \
	    echo "model $$name $(MURPHI_VARIANT): FAIL, the checker stopped without a result (exit $$code) after $$seconds s"; \
	    status=1; \
	  fi; \
	done; \
	[ $$ran -eq 1 ] || { echo "model: FAIL, no model has $(MURPHI_VARIANT)"; exit 1; }; \
	exit $$status
