# Dahabeah-DPD C model

CC ?= gcc
CFLAGS ?= -std=c11 -O2 -Wall -Wextra
BUILD ?= ../build/model
CASES ?= ../tests/cases

SOURCES := front_end.c fp32.c gram.c passes.c solver.c stimulus.c analysis.c cases.c tests.c main.c
HEADERS := dpd_model.h stimulus.h cases.h pass_table.h rsqrt_table.h
OBJECTS := $(SOURCES:%.c=$(BUILD)/%.o)
MODEL := $(BUILD)/dpd_model
CORRUPTIONS := fixed_point pass_table gram_map fma convert coefficient rsqrt capture_alignment capture_arm recovery pivot solver_order

.PHONY: build test test-corrupt cases clean

build: $(MODEL)

$(BUILD)/%.o: %.c $(HEADERS) | $(BUILD)
	$(CC) $(CFLAGS) -c $< -o $@

$(MODEL): $(OBJECTS)
	$(CC) $(CFLAGS) $^ -lm -o $@

$(BUILD):
	mkdir -p $@

test: $(MODEL)
	$(MODEL) test

# Each corruption must make the tests fail
test-corrupt: $(MODEL)
	@status=0; \
	for name in $(CORRUPTIONS); do \
	  $(MODEL) test --corrupt $$name > $(BUILD)/corrupt_$$name.log 2>&1; \
	  failures=$$(grep -c "^FAIL $$name " $(BUILD)/corrupt_$$name.log); \
	  if [ "$$failures" -eq 0 ]; then \
	    echo "corrupt $$name: its checks still pass"; status=1; \
	  else \
	    echo "corrupt $$name: $$failures of its checks failed as expected"; \
	  fi; \
	done; \
	exit $$status

cases: $(MODEL)
	$(MODEL) cases $(CASES)

clean:
	rm -rf $(BUILD)
