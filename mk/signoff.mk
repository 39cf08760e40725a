# the whole sign-off run, after every stage and the hand-off views

.PHONY: signoff

signoff: gds
	bash scripts/signoff.sh
