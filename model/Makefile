MODEL_BUILD ?= ../build/model
export MODEL_BUILD

CHECK = sh check.sh
PIPELINE = RUMUR_FLAGS="--deadlock-detection off" $(CHECK) fill_pipeline.m
TWO_THREADS_OFF = stale error reported|beat dropped|timeout with fills in flight|bist with fills in flight
ONE_THREAD_OFF = wake with its fetch behind a fourth fill
QUEUE_OF_TWO = parked with its fetch behind a held head|wake with its fetch behind a fourth fill

.PHONY: model protocol pipeline mutants

model: protocol pipeline mutants

# PROTOCOL
protocol:
	COVERS_OFF="$(ONE_THREAD_OFF)" $(CHECK) fill_protocol.m protocol_one_thread pass THREADS=1
	COVERS_OFF="$(TWO_THREADS_OFF)|reset with fills in flight" $(CHECK) fill_protocol.m protocol_two_threads pass \
	  ERRORS=false TIMEOUTS=false ANY=false BISTS=0 STRAYS=0 RESETS=0
	COVERS_OFF="$(TWO_THREADS_OFF)|$(QUEUE_OF_TWO)" $(CHECK) fill_protocol.m protocol_two_threads_reset pass \
	  ERRORS=false TIMEOUTS=false ANY=false BISTS=0 STRAYS=0 YIELD_DEPTH=1
	$(CHECK) fill_protocol.m protocol_strict_error "error stale" THREADS=1 STRICT_ERROR=true

# PIPELINE
pipeline:
	$(PIPELINE) pipeline pass
	$(PIPELINE) pipeline_bound5 pass BOUND=5
	$(PIPELINE) pipeline_bound4 "resume late" BOUND=4
	$(PIPELINE) pipeline_strays pass STRAYS=1 YIELDS=2 FILLS=3

# MUTANTS
# Each run breaks one rule of the design and must fail on the named check.
mutants:
	$(CHECK) fill_protocol.m protocol_count_at_issue "landed data" THREADS=1 MUTANT=1
	$(CHECK) fill_protocol.m protocol_reads_over_reset "beat owner" THREADS=1 MUTANT=2
	$(CHECK) fill_protocol.m protocol_accept_in_bist "beat during march" THREADS=1 MUTANT=3
	$(CHECK) fill_protocol.m protocol_no_fourth_hold "fill count overflow" THREADS=1 MUTANT=4
	$(CHECK) fill_protocol.m protocol_no_pending_mark "landed data" THREADS=1 MUTANT=5
	$(PIPELINE) pipeline_access_ignores_buffer "beat lost" MUTANT=1
	$(PIPELINE) pipeline_wake_on_event "wake lost" MUTANT=2
	$(PIPELINE) pipeline_no_store_hold "access overtaken by new line" MUTANT=3
	$(PIPELINE) pipeline_drop_on_count "stray written" STRAYS=1 YIELDS=2 FILLS=3 MUTANT=4
