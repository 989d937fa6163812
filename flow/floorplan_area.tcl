# The buffers that abc inserted are removed before the core is sized, so the
# utilization counts only the logic and the macros.
remove_buffers
