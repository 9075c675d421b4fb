# Shared make settings of the physical flow

OPENROAD := openroad -exit -no_init
# Thread count of a stage when its level gives none. Placement and routing
# depend on it, so each level pins its own (ENGINE_THREADS, TOP_THREADS).
STAGE_THREADS := 4

# $(call content_stamp,NAME,FILES) names a file that is rewritten only when
# the content of FILES changes, so a stage that depends on it reruns after an
# edit and not after a mere touch. FILES are sources of the checkout: a file
# that is missing when make starts names a stamp that no rule makes, so make
# stops. Generated inputs get a stamp rule of their own (update_stamp).
content_stamp = $(shell mkdir -p build/stamps && \
  if sums=$$(md5sum $(2)); then sum=$$(echo "$$sums" | md5sum); \
  { [ -f build/stamps/$(1) ] && [ "$$(cat build/stamps/$(1))" = "$$sum" ] || echo "$$sum" > build/stamps/$(1); }; \
  echo build/stamps/$(1); else echo build/stamps/$(1).input-missing; fi)

# $(call update_stamp,FILES) in the recipe of a stamp rule: the stamp is
# rewritten only when the content of FILES has changed, so that generated
# inputs, rewritten by every run of their own flow, rerun only what their
# content reaches
define update_stamp
	@mkdir -p $(dir $@)
	@md5sum $(1) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: content changed"; fi
endef

# $(call run_stage,LOG,SCRIPT,ENVIRONMENT,CPUS,THREADS) runs one OpenROAD
# stage with its log, pinned to CPUS when given, on THREADS threads
# (STAGE_THREADS when not given), and fails on an error or on a constraint
# that matched nothing
define run_stage
	@mkdir -p $(dir $(1))
	env $(3) $(if $(4),taskset -c $(4)) $(OPENROAD) -threads $(if $(5),$(5),$(STAGE_THREADS)) $(2) > $(1).tmp 2>&1 \
	  || { tail -30 $(1).tmp; mv $(1).tmp $(1); exit 1; }
	@mv $(1).tmp $(1)
	@if grep -E '^\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matched no)' $(1); then \
	  echo "$(1): a constraint matched nothing"; exit 1; fi
endef
