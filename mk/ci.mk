# CI: the README's test command

.PHONY: ci

ci:
	scripts/ci_steps.sh
