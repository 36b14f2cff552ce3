# The copy lies outside flow/, so it takes the project's folder from the
# check's command line. The grade's settings include the base's, so the bad
# layer is set after them.
s/^GRADE_PROJECT_DIR := .*$/GRADE_PROJECT_DIR := $(PROJECT_DIR)/
$a export MAX_ROUTING_LAYER = Metal4
