import argparse
import concurrent.futures
import os
import pathlib
import re
import signal
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORNERS = ("slow", "fast", "typical")
ITEM = re.compile(r"^(pass|fail|info) ([^:]+): (.*)$")


def arguments(check, timing):
    parser = argparse.ArgumentParser(prog=f"checks/{check}")
    parser.add_argument("layout", nargs="?", default=str(ROOT / "build/final/wus_top.def"), help="DEF file")
    parser.add_argument("--report", default=str(ROOT / "build/checks"), help="folder for the report and logs")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool session")
    if timing:
        parser.add_argument("--corners", default=",".join(CORNERS), help="comma-separated, from slow, fast and typical")
        parser.add_argument("--sdc", default=str(ROOT / "constraints/func.sdc"))
        parser.add_argument("--jobs", type=int, default=3, help="corner sessions at a time")
    parser.add_argument("--threads", type=int, default=4, help="threads in all, shared by the sessions")
    args = parser.parse_args()
    if timing:
        args.corners = args.corners.split(",")
        unknown = [corner for corner in args.corners if corner not in CORNERS]
        if unknown or not args.corners:
            parser.error(f"unknown corners {unknown}")
        args.jobs = max(1, min(args.jobs, len(args.corners), 4))
    return args


# One tool session; gives its items and its problems, each a line of text
def session(check, corner, args, work, threads):
    stem = corner or check
    items = work / f"{stem}.items"
    log = work / f"{stem}.log"
    items.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.update(
        CHECK_DEF=str(pathlib.Path(args.layout).resolve()),
        CHECK_CORNER=corner,
        CHECK_ITEMS=str(items),
        CHECK_WORK=str(work),
        CHECK_SDC=str(pathlib.Path(getattr(args, "sdc", "")).resolve()),
        CHECK_THREADS=str(threads),
    )
    command = ["openroad", "-exit", "-no_init", "-no_splash", str(ROOT / "checks" / f"{check}.tcl")]
    problems = []
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    if code is None:
        problems.append(f"timed out after {args.timeout} s, see {log}")
    elif code != 0:
        errors = [line.strip() for line in open(log, errors="replace") if re.match(r"\[ERROR|Error", line)]
        errors.sort(key=lambda line: not line.startswith("[ERROR"))
        problems.append(f"the session exited with {code}: {errors[0] if errors else 'no error message'} (see {log})")

    found = []
    lines = items.read_text().splitlines() if items.exists() else []
    if not lines or lines[-1] != "end":
        problems.append(f"the session stopped before its last item, see {log}")
    for line in lines[:-1] if lines and lines[-1] == "end" else lines:
        match = ITEM.match(line)
        if match:
            found.append(match.groups())
        else:
            problems.append(f"unparsed line {line!r}")
    if not found:
        problems.append("no items")
    return found, problems


def main(check, title, timing):
    args = arguments(check, timing)
    report = pathlib.Path(args.report)
    work = report / check
    work.mkdir(parents=True, exist_ok=True)
    lines = []
    failures = 0

    if not pathlib.Path(args.layout).is_file():
        lines.append(f"fail layout: {args.layout} is missing")
        failures += 1
    else:
        corners = args.corners if timing else [""]
        jobs = args.jobs if timing else 1
        threads = max(1, args.threads // jobs)
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
            runs = [pool.submit(session, check, corner, args, work, threads) for corner in corners]
        for corner, run in zip(corners, runs):
            prefix = f"{corner} " if corner else ""
            try:
                found, problems = run.result()
            except Exception as error:
                found, problems = [], [f"the session could not start: {error}"]
            for status, name, text in found:
                lines.append(f"{status} {prefix}{name}: {text}")
                failures += status == "fail"
            for problem in problems:
                lines.append(f"fail {prefix}session: {problem}")
                failures += 1

    lines.append(f"{title} {'FAIL (%d)' % failures if failures else 'PASS'} on {args.layout}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    (report / f"{check}.txt").write_text(text)
    return 1 if failures else 0
