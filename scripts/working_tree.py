"""State of the checkout's working tree against HEAD, as the generated documents state it."""
import os
import subprocess

# Documents that the sign-off and hand-off runs write into the working tree
GENERATED = ("doc/flat_timing.rst", "doc/clock_report.rst")
SHOWN = 20


class TreeError(Exception):
    """git could not give the state, which never counts as clean."""


def changed_files():
    """Paths that differ from HEAD, untracked files included, relative to the top of the checkout.

    An empty list means the tree is clean. A rename or copy gives both of
    its paths."""
    try:
        run = subprocess.run(["git", "status", "--porcelain", "-z", "--untracked-files=all"],
                             cwd=os.path.dirname(os.path.abspath(__file__)),
                             stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    except OSError as error:
        raise TreeError(f"git status: {error.strerror}")
    if run.returncode:
        raise TreeError(f"git status: {run.stderr.strip() or f'exit status {run.returncode}'}")
    entries = run.stdout.split("\0")
    if entries[-1] == "":
        entries.pop()
    paths = []
    while entries:
        entry = entries.pop(0)
        if len(entry) < 4 or entry[2] != " ":
            raise TreeError(f"git status: unparsed entry '{entry}'")
        paths.append(entry[3:])
        if "R" in entry[:2] or "C" in entry[:2]:
            if not entries:
                raise TreeError(f"git status: no original path after '{entry}'")
            paths.append(entries.pop(0))
    return sorted(set(paths))


def names(items):
    return items[0] if len(items) == 1 else f"{', '.join(items[:-1])} and {items[-1]}"


def describe(paths, literal=False):
    """The state for 'the working tree was ...'; literal marks the paths as reStructuredText literals."""
    quoted = [f"``{path}``" if literal else path for path in paths]
    if not paths:
        return "clean"
    if all(path in GENERATED for path in paths):
        kind = "document" if len(paths) == 1 else "documents"
        return (f"different from the checked-out commit only in the generated {kind} {names(quoted)}, "
                "so the layouts' sources were those of the commit")
    if len(paths) == 1:
        return f"different from the checked-out commit in {quoted[0]}"
    if len(paths) <= SHOWN:
        return f"different from the checked-out commit in {len(paths)} files: {names(quoted)}"
    return (f"different from the checked-out commit in {len(paths)} files, the first {SHOWN} of which are "
            f"{names(quoted[:SHOWN])}")
