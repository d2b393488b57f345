# line and branch coverage of the bench runs, both levels

COVERAGE_THREADS ?= 2
COVERAGE_TOP_CONFIG ?= signoff/$(TOP).toml
COVERAGE_PARTITION_CONFIG ?= signoff/$(PARTITION).toml

.PHONY: coverage

# both levels run even when the first fails
coverage:
	status=0; \
	$(SIGNOFF) run $(COVERAGE_TOP_CONFIG) --only coverage --out $(SIGNOFF_OUT)/$(TOP).coverage -j $(COVERAGE_THREADS) || status=1; \
	$(SIGNOFF) run $(COVERAGE_PARTITION_CONFIG) --only coverage --out $(SIGNOFF_OUT)/$(PARTITION).coverage -j $(COVERAGE_THREADS) || status=1; \
	exit $$status
