# ----------------------------------------------------------------------
# report.py
# Report file and verdict of the own checks
# ----------------------------------------------------------------------

from pathlib import Path


class CheckError(Exception):
    pass


def finish(lines, failed, path):
    lines.append("FAIL" if failed else "PASS")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


# A check that raises is reported with its error and fails.
def run(title, path, check, errors=()):
    lines = [title, ""]
    try:
        failed = check(lines)
    except (CheckError, OSError, ValueError, *errors) as error:
        lines.append(f"error: {error}")
        failed = True
    lines.append("")
    return finish(lines, failed, path)
