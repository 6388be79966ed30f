# POWER SOURCES
# The sign-off's IR sources are the M9 strap points under the package bumps, read from the final
# DEF. The rules read the DEF as it stands and never start a stage of the flow.
BUMP_DEF ?= $(RESULTS)/12_final.def

.PHONY: bump-sources check-bump-sources test-bump-sources

bump-sources:
	python3 scripts/bump_sources.py $(BUMP_DEF) --update $(SIGNOFF_CONFIG)

check-bump-sources:
	python3 scripts/bump_sources.py $(BUMP_DEF) --check $(SIGNOFF_CONFIG)

# A DEF without M9 straps must stop the script with an error that names the missing net.
test-bump-sources:
	@mkdir -p build/bump
	@python3 scripts/bump_sources.py tests/cases/die_without_m9.def > build/bump/die_without_m9.log 2>&1; \
	status=$$?; cat build/bump/die_without_m9.log; \
	if [ $$status -ne 0 ] && grep -q 'no M9 straps of VDD' build/bump/die_without_m9.log; then \
	    echo "test-bump-sources: DEF without M9 straps refused, exit $$status: PASS"; \
	else echo "test-bump-sources: exit $$status: FAIL"; exit 1; fi
