# Simulator runs for the checks

import os
import re
import shlex
import subprocess
import time


def run(command, work, name, files, plusargs, timeout, progress):
    # Write the file list
    os.makedirs(work, exist_ok=True)
    file_list = os.path.join(work, f"{name}.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(files) + "\n")
    top = os.path.splitext(os.path.basename(files[-1]))[0]
    arguments = shlex.split(command.format(files=file_list, top=top)) + plusargs
    log_path = os.path.join(work, f"{name}.log")
    print(f"simulation: {top}, log {log_path}", flush=True)

    # Run the bench and pass on its progress
    start = time.time()
    lines = []
    pending = ""
    status = None
    with open(log_path, "w") as log, open(log_path) as reader:
        process = subprocess.Popen(arguments, stdout=log, stderr=subprocess.STDOUT)
        while True:
            status = process.poll()
            text = pending + reader.read()
            *complete, pending = text.split("\n")
            for line in complete:
                lines.append(line)
                if re.match(progress, line):
                    print("  " + line, flush=True)
            if status is not None:
                break
            if time.time() - start > timeout:
                process.kill()
                process.wait()
                print(f"simulation: ran past {timeout:.0f} s and was stopped")
                return None, lines
            time.sleep(0.2)
    if pending:
        lines.append(pending)
    print(f"simulation: exit {status} after {time.time() - start:.1f} s", flush=True)
    return status, lines
