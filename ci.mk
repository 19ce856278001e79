# CONTINUOUS INTEGRATION
# Each step runs on its own, counts once, and fails when its command fails or when a step that it needs has
# failed. make ci prints every step with its time and ends with the counts.
CI_DIR := build/ci
CI_JOBS ?= 6
CI_EQUIV_BUDGET_S ?= 900

# Mutants and coverage join the bench checks of the top, whose draw spans every module of the design. The other
# bench steps keep to the bench itself.
CI_MUTANTS ?= 1
comma := ,
ci_checks = lock,design,bench$(if $(and $(filter 1,$(CI_MUTANTS)),$(filter afd_top,$(1))),$(comma)coverage$(comma)mutants)

CI_STEPS :=

# $(1) step, $(2) steps it needs, $(3) command, $(4) steps it only follows
define ci_step
CI_STEPS += $(1)
$(CI_DIR)/$(1).result: $(foreach need,$(2),$(CI_DIR)/$(need).result) FORCE | $(foreach step,$(4),$(CI_DIR)/$(step).result)
	@mkdir -p $(CI_DIR)
	@blocked=""; \
	for need in $(2); do grep -q '^pass' $(CI_DIR)/$$$$need.result || blocked="$$$$blocked $$$$need"; done; \
	if [ -n "$$$$blocked" ]; then \
	  echo "fail 0 after$$$$blocked" > $$@; echo "CI $(1): not run, failed before it:$$$$blocked"; exit 0; \
	fi; \
	echo "CI $(1): started"; \
	start=$$$$(date +%s); \
	if ( $(3) ) > $(CI_DIR)/$(1).log 2>&1; then verdict=pass; else verdict=fail; fi; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	echo "$$$$verdict $$$$seconds" > $$@; \
	echo "CI $(1): $$$$verdict in $$$$seconds s"; \
	if [ $$$$verdict = fail ]; then tail -n 30 $(CI_DIR)/$(1).log | sed 's/^/    /'; fi
endef

# SYNTHESIS AND PLACEMENT
$(foreach level,$(LEVELS),$(eval $(call ci_step,synth-$(level),,$$(MAKE) --no-print-directory synth-$(level))))
$(eval $(call ci_step,place-afd_port,synth-afd_port,$$(MAKE) --no-print-directory place-afd_port))

# BENCH
$(foreach level,$(LEVELS),$(eval $(call ci_step,bench-$(level),, \
  signoff run signoff/$(level)_lp.toml --only $$(call ci_checks,$(level)) --out $(CI_DIR)/bench-$(level) -j $$(THREADS))))

# PLACEMENT GATE AND EQUIVALENCE
# These steps run one after another, because each of their makes checks the stamps of the partition's stages,
# and two makes at once would rewrite the same stamp.
$(eval $(call ci_step,gate-afd_port,place-afd_port,$$(MAKE) --no-print-directory gate-afd_port))
$(eval $(call ci_step,gate-cases-afd_port,place-afd_port,$$(MAKE) --no-print-directory gate-cases-afd_port,gate-afd_port))
$(eval $(call ci_step,equiv-place-afd_port,place-afd_port, \
  $$(MAKE) --no-print-directory equiv-place-afd_port EQUIV_BUDGET_S=$$(CI_EQUIV_BUDGET_S),gate-cases-afd_port))

# EARLY SIGN-OFF
# The placed partition is judged on its DEF, and the levels that CI does not place on their netlists.
$(eval $(call ci_step,early-afd_port,place-afd_port, \
  signoff run signoff/afd_port_lp.toml --early build/afd_port/place.def --out $(CI_DIR)/early-afd_port -j $$(THREADS)))
$(foreach level,afd_fair afd_top,$(eval $(call ci_step,early-$(level),synth-$(level), \
  signoff run signoff/$(level)_lp.toml --early build/$(level)/synth/$(level).v --out $(CI_DIR)/early-$(level) -j $$(THREADS))))

# FLOORPLAN CHECK
# The target comes from the project's own checks; without it the step fails.
$(eval $(call ci_step,check-floorplan-afd_port,place-afd_port,$$(MAKE) --no-print-directory check-floorplan-afd_port CHECK_STAGE=place))

.PHONY: ci ci-steps
ci-steps: $(foreach step,$(CI_STEPS),$(CI_DIR)/$(step).result)

ci:
	@rm -rf $(CI_DIR)
	@$(MAKE) --no-print-directory -j $(CI_JOBS) ci-steps
	@passed=0; failed=0; \
	echo; echo "CI steps:"; \
	for step in $(CI_STEPS); do \
	  set -- $$(cat $(CI_DIR)/$$step.result 2>/dev/null || echo fail 0 no result); \
	  printf '  %-28s %-5s %5s s\n' $$step $$1 $$2; \
	  if [ "$$1" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
