#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_docs.py : reStructuredText parser messages of documents
# ----------------------------------------------------------------------------
import argparse
import io
import sys

from docutils.core import publish_doctree
from docutils.readers import standalone
from docutils.utils import Reporter

# Messages of this level and above fail the check
LIMIT = Reporter.WARNING_LEVEL


class Reader(standalone.Reader):
    # The reporter's observer sees every message, also those that are not
    # placed in the document tree.
    def __init__(self, messages):
        super().__init__()
        self.messages = messages

    def new_document(self):
        document = super().new_document()
        document.reporter.attach_observer(self.messages.append)
        return document


def check(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        return ["%s: cannot read: %s" % (path, error)]

    messages = []
    settings = {
        "_disable_config": True,
        "report_level": Reporter.SEVERE_LEVEL + 1,
        "halt_level": Reporter.SEVERE_LEVEL + 1,
        "warning_stream": io.StringIO(),
        "input_encoding": "utf-8",
    }
    try:
        publish_doctree(text, source_path=path, reader=Reader(messages), settings_overrides=settings)
    except Exception as error:
        return ["%s: parser stopped: %s: %s" % (path, type(error).__name__, error)]

    problems = []
    for message in messages:
        if message["level"] < LIMIT:
            continue
        line = message.get("line")
        place = "%s:%s" % (message.get("source") or path, line if line is not None else "?")
        body = message.children[0].astext() if message.children else message.astext()
        body = " ".join(body.split())
        problems.append("%s: (%s/%d) %s" % (place, message["type"], message["level"], body))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Fail on reStructuredText warnings and errors.")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    failed = 0
    for path in args.files:
        problems = check(path)
        for problem in problems:
            print(problem)
        if problems:
            failed += 1
        print("DOCS %s %s" % (path, "FAIL" if problems else "PASS"))

    print("%d of %d documents parse without warnings" % (len(args.files) - failed, len(args.files)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
