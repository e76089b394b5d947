# Protocol models, checked with rumur (outside CI)

MURPHI_DIR     := model/murphi
MURPHI_OUT     := $(BUILD)/murphi
MURPHI_CC      := cc -O2 -mcx16
MURPHI_THREADS := 4
MURPHI_LIMIT   := 300

# Each run is a model, its constant changes and the verdict it must give:
# pass, or the error message that must end the run.
messages.model         := messages
messages.set           := N=4 LOG_N=2
messages.expect        := pass

messages_late.model    := messages
messages_late.set      := N=4 LOG_N=2 COLLECTIVES=1 EARLY=1 EARLY_LOW=0
messages_late.expect   := deadlock

pipeline.model         := pipeline
pipeline.set           :=
pipeline.expect        := pass

pipeline_weak.model    := pipeline
pipeline_weak.set      := WEAK_RELEASE=true
pipeline_weak.expect   := beat sent without its complete partial sum

BURST := P=2 LOG_P=1 N=32 LOG_N=5 RANK=1 ROUNDS=2 FULL=3 BANKS=1 FREE_ORDER=false DUPLICATES=0 TX_STALLS=false

pipeline_burst.model   := pipeline
pipeline_burst.set     := $(BURST)
pipeline_burst.expect  := pass

pipeline_burst8.model  := pipeline
pipeline_burst8.set    := $(BURST) QUEUE_STALL=8
pipeline_burst8.expect := write queue overflow

MURPHI_RUNS := messages messages_late pipeline pipeline_weak pipeline_burst pipeline_burst8

murphi_edit = $(foreach s,$($(1).set),-e 's/^  $(word 1,$(subst =, ,$(s))): [^;]*;/  $(word 1,$(subst =, ,$(s))): $(word 2,$(subst =, ,$(s)));/')

model: $(MURPHI_RUNS:%=$(MURPHI_OUT)/%.verdict)
	@cat $^

$(MURPHI_OUT)/%.verdict: $(MURPHI_DIR)/messages.m $(MURPHI_DIR)/pipeline.m $(MURPHI_DIR)/model.mk
	@command -v rumur >/dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MURPHI_OUT)
	sed -e '' $(call murphi_edit,$*) $(MURPHI_DIR)/$($*.model).m > $(MURPHI_OUT)/$*.m
	rumur --threads $(MURPHI_THREADS) --output $(MURPHI_OUT)/$*.c $(MURPHI_OUT)/$*.m
	$(MURPHI_CC) -o $(MURPHI_OUT)/$* $(MURPHI_OUT)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MURPHI_LIMIT) $(MURPHI_OUT)/$* > $(MURPHI_OUT)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '^[[:space:]]*[0-9]* states' $(MURPHI_OUT)/$*.log | tail -1 | tr -d ' a-z\t'); \
	if [ $$status -eq 124 ]; then verdict="unfinished"; \
	elif grep -q 'No error found' $(MURPHI_OUT)/$*.log; then verdict="pass"; \
	else verdict=$$(grep -A2 'error trace for the error' $(MURPHI_OUT)/$*.log | sed -n 3p | sed 's/^[[:space:]]*//'); fi; \
	printf '%-18s %-44s %12s states %4s s\n' $* "$$verdict" "$$states" $$seconds > $@.tmp; \
	case "$$verdict" in "$($*.expect)"|*"$($*.expect)"*) mv $@.tmp $@ ;; \
	*) cat $@.tmp; echo "$*: expected $($*.expect)"; rm -f $@.tmp; exit 1 ;; esac
