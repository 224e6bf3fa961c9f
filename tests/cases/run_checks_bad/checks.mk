OUT := build/checks_bad

# PASSING
# after-pass must start once passes has ended, and take its output as it is.
passes:
	@mkdir -p $(OUT)
	@sleep 1
	@echo "written by passes" > $(OUT)/passes.out

$(OUT)/passes.out: FORCE
	@echo "rebuilt by after-pass" > $@

after-pass: $(OUT)/passes.out
	@grep -x "written by passes" $<

# SHARING
# Both remake one target, as checks of the flow do with a stage's input stamp. Run
# at once, the second would find the lock of the first.
shares-one shares-two: $(OUT)/shared.out

$(OUT)/shared.out: FORCE
	@mkdir -p $(OUT)
	@mkdir $(OUT)/lock
	@sleep 2
	@echo "remade" >> $@
	@rmdir $(OUT)/lock

# FAILING
fails:
	@for line in $$(seq 1 20); do echo "fails: line $$line"; done
	@false

after-fail:
	@echo "after-fail ran, though fails had failed"

lose-log:
	@rm $(OUT)/logs/lose-log.log

killed:
	@kill -KILL $$PPID

hangs:
	@sleep 600

.PHONY: FORCE shares-one shares-two passes after-pass fails after-fail lose-log killed hangs
