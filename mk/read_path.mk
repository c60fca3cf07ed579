# Read data path against the edge-6 write bound, outside the sign-off bench

.PHONY: read-path

read-path:
	bash tests/read_path/run.sh
