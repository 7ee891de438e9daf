# A proof that must not be accepted: its report has to hold a verdict other than equivalent, with
# the reason (argument: job folder). A refusal and an undecided proof both stop the positive check.
define EQUIVALENCE_NOT_ACCEPTED
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1] + "/report.json")); print("equivalence verdict:", report["verdict"], "(exit", str(report["exit_code"]) + "):", report["why"]); sys.exit(report["verdict"] == "EQUIVALENT" or report["exit_code"] == 0 or not report["why"])' $(1)
endef
