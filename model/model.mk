# ------------------------------------------------------------------------------
# model.mk: protocol models of the session table and pop loop
# ------------------------------------------------------------------------------

MODEL_DIR     := $(ROOT)/model
MODEL_BUILD   := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CC      := cc -std=c11 -O2 -mcx16
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Each run checks a copy of a model in which the listed lines are replaced, one
# line for each -e.  A run in MODEL_PASS must end with no error.  A run in
# MODEL_FAIL checks a known bad design and must end with its counterexample.
MODEL_PASS := session pipeline_wide pipeline_deep
MODEL_FAIL := session_entry_epoch session_port_epoch session_count_test \
              pipeline_masked_head pipeline_late_grant

session_source              := session.m
session_edit                :=

pipeline_wide_source        := pipeline.m
pipeline_wide_edit          :=

pipeline_deep_source        := pipeline.m
pipeline_deep_edit          := -e 's/^  SESSIONS    : 3;$$/  SESSIONS    : 2;/' \
                               -e 's/^  PORT_CHOICES : 27; /  PORT_CHOICES : 9;  /' \
                               -e 's/^  COMMITS     : 2;$$/  COMMITS     : 3;/' \
                               -e 's/^  HOST_EVENTS : 0;$$/  HOST_EVENTS : 2;/'

session_entry_epoch_source  := session.m
session_entry_epoch_edit    := -e 's/^  STICKY_ENTRY : true;$$/  STICKY_ENTRY : false;/'
session_entry_epoch_expect  := invariant "head state agrees with the count and the places" failed

session_port_epoch_source   := session.m
session_port_epoch_edit     := -e 's/^  STICKY_PORT  : true;$$/  STICKY_PORT  : false;/'
session_port_epoch_expect   := pop of a message that a flush emptied

session_count_test_source   := session.m
session_count_test_edit     := -e '/^rule "loop resolves"$$/,/^end;$$/s/^  if table\[s\]\.count = 0 then$$/  if !loop.read then/'
session_count_test_expect   := invariant "counted slots are queued from the head pointer" failed

pipeline_masked_head_source := pipeline.m
pipeline_masked_head_edit   := -e 's/^  HOST_EVENTS : 0;$$/  HOST_EVENTS : 1;/' \
                               -e 's/^      if have_grant & earlier(grant_time, grant_session, cells\[0\]\.time, cell_session) then$$/      if have_grant then/'
pipeline_masked_head_expect := a later key left ahead of an earlier eligible head

pipeline_late_grant_source  := pipeline.m
pipeline_late_grant_edit    := $(pipeline_deep_edit) \
                               -e 's/^  if p != 3 & !(p = 1 & discard_waits) then$$/  if !(p = 1 \& discard_waits) then/'
pipeline_late_grant_expect  := pop slot after an insertion or removal

# The runs go one after another, because each takes MODEL_THREADS cores.
.PHONY: model model-tool model-force
model: model-tool
	@for run in $(MODEL_PASS); do \
	  $(MAKE) --no-print-directory $(MODEL_BUILD)/$$run.pass || exit 1; \
	done
	@for run in $(MODEL_FAIL); do \
	  $(MAKE) --no-print-directory $(MODEL_BUILD)/$$run.fail || exit 1; \
	done
	@echo "model: $(words $(MODEL_PASS)) runs without error, $(words $(MODEL_FAIL)) counterexamples found as expected"

# The checker is the distribution's rumur package.
model-tool:
	@command -v rumur > /dev/null || apt-get install -y rumur
	@command -v rumur > /dev/null || { echo "model: rumur is not installed"; exit 1; }

model-force:

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

$(MODEL_BUILD)/%.m: $(MODEL_DIR)/session.m $(MODEL_DIR)/pipeline.m $(MODEL_DIR)/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $($*_edit) $(MODEL_DIR)/$($*_source) > $@
	@changed=$$(diff $(MODEL_DIR)/$($*_source) $@ | grep -c '^>'); \
	if [ $$changed -ne $(words $(filter -e,$($*_edit))) ]; then \
	  echo "model: $*: $(words $(filter -e,$($*_edit))) edits changed $$changed lines"; rm -f $@; exit 1; \
	fi

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin model-force
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	if [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  states=$$(grep -E '^\s*[0-9]+ states,' $(MODEL_BUILD)/$*.log | tail -1 | awk '{print $$1}'); \
	  echo "model: $*: no error, $$states states in $$((end - start)) s"; \
	  touch $@; \
	else \
	  echo "model: $*: FAILED (exit $$status), see $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	fi

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.bin model-force
	@rm -f $@
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -qF '$($*_expect)' $(MODEL_BUILD)/$*.log; then \
	  echo "model: $*: counterexample found as expected"; \
	  touch $@; \
	else \
	  echo "model: $*: expected counterexample not found (exit $$status), see $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	fi
