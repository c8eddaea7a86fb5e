import os


def write_result(path, status, figure, notes=()):
    """One line for the summary, then the reasons, in the check's own result file."""
    if status is True or status is False:
        status = "PASS" if status else "FAIL"
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("%s %s\n" % (status, figure))
        for note in notes:
            handle.write("  %s\n" % note)
