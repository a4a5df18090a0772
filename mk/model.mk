# Murphi models of the ordering and replay rules (rumur), run outside CI

MODEL_BUILD := build/model
MODEL_THREADS ?= 4

MODEL_COUNTEREXAMPLES := \
  link_messages:SCHEDULER_RULE:read.returns.data.other \
  link_messages:RETRY_LIMIT:every.command.returns \
  link_messages:CLEAR_WINDOW:in-flight.count.matches \
  link_messages:RELEASE_ON_ANY_RETIRE:in-flight.count.matches \
  link_messages:RESYNC_DISCARDS_STALE:RESP.while.waiting \
  link_messages:SYNC_ECHO:credit.returned.twice \
  link_messages:HOLD_AFTER_FAILED_WRITE:read.returns.data.other \
  link_messages:HOLD_BEHIND_LOST_WRITE:read.returns.data.other \
  link_messages:TIMEOUT_AFTER_LOSS:earlier.use.of.the.tag \
  link_messages:HOLD_WHILE_OUTSIDE:live.reads.of.a.line.wait \
  replay_pipeline:ISSUE_STALL:replay.out.of.issue.order \
  replay_pipeline:SEND_MASKS_TIMEOUT:retires.in.the.same.cycle

.PHONY: model model-counterexamples

model:
	model/check.sh model/link_messages.m $(MODEL_BUILD) $(MODEL_THREADS)
	model/check.sh model/replay_pipeline.m $(MODEL_BUILD) $(MODEL_THREADS)

model-counterexamples:
	@for item in $(MODEL_COUNTEREXAMPLES); do \
	  model=$${item%%:*}; rest=$${item#*:}; \
	  model/check.sh model/$$model.m $(MODEL_BUILD) $(MODEL_THREADS) $${rest%%:*} "$${rest#*:}" || exit 1; \
	done
