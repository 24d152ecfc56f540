# function checks at the deepest accepted stripe queue, from a copy of the top whose QUEUE_DEPTH default is
# 10, since the bench may not override parameters

Q10 := build/sts_q10

.PHONY: q10-source q10-function

q10-source:
	python3 scripts/depth_variant.py 10 $(Q10)

q10-function: q10-source
	signoff run signoff/sts_q10.toml --only design,bench,coverage,mutants -j 6 --out build/signoff/q10_function
