# A proof that must not pass: eqcheck has to refuse it with a counterexample (argument: job
# folder). Passes only on verdict NOT-EQUIVALENT with exit 1, both in the report and as the status
# that the job kept in exit_status, and a difference named with its frame; the step budget and the
# wall-clock guard must not have run out. EQUIVALENT, an undecided proof (exit 2), a refused setup,
# a crash and a missing report or status all fail.
define EQUIVALENCE_REFUTED
	python3 -c 'import json, os, sys; \
	folder = sys.argv[1]; \
	missing = [name for name in ("report.json", "exit_status") if not os.path.isfile(os.path.join(folder, name))]; \
	missing and sys.exit("equivalence refusal: no " + " and no ".join(missing) + " in " + folder + ": the proof did not run to its end"); \
	status = open(os.path.join(folder, "exit_status")).read().strip(); \
	report = json.load(open(os.path.join(folder, "report.json"))); \
	differences = report.get("comparison", {}).get("differences") or []; \
	named = [d for d in differences if d.get("golden") and d.get("candidate") and d.get("frames") is not None]; \
	print("equivalence verdict:", report.get("verdict"), "(exit", str(report.get("exit_code")) + ", status", status + "):", report.get("why")); \
	failures = [text for wrong, text in ( \
	  (report.get("verdict") != "NOT-EQUIVALENT", "the verdict is not NOT-EQUIVALENT"), \
	  (report.get("exit_code") != 1 or status != "1", "the exit is not 1"), \
	  (report.get("budget") is not None, "the " + str(report.get("budget")) + " budget ran out"), \
	  (not named, "no difference is named with its frame")) if wrong]; \
	failures and sys.exit("equivalence refusal: not shown: " + "; ".join(failures)); \
	print("equivalence refusal: the designs differ at", named[0]["candidate"], "in frame", named[0]["frames"])' $(1)
endef
