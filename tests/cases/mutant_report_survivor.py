#!/usr/bin/env python3
"""A sign-off report with one control mutant more missed, named as survivor 999."""

import json
import re
import sys

report = json.load(open(sys.argv[1]))
check = report['checks']['mutants']
for item in check['items']:
    if item['name'] == 'control':
        caught = re.search(r'(\d+) of (\d+) caught', item['text'])
        item['text'] = item['text'].replace(caught.group(0), f'{int(caught.group(1)) - 1} of {caught.group(2)} caught')
check['notes'].append("survivor 999 (control): rtl/iqc_mbist.sv: planted in a copy of the report")
json.dump(report, open(sys.argv[2], 'w'), indent=1)
