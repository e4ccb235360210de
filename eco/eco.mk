# ECO 2 settings

ECO_NAME := eco2
ECO_PREFIX := eco2_

# Units that the patch changes, and the registers whose next state it changes
# The ingest drops a start of frame taken in the cycle in which a MODE write lands, through the
# live flag of its ingest register and the settings bank's load, and the shaper's pending restart
# no longer follows the MODE write. tready's own logic is left as it was.
ECO_UNITS := g_stream[*].u_ingest u_shaper
ECO_CHANGED := g_stream[*].u_ingest.shadow_live$$_DFF_P_ g_stream[*].u_ingest.load_pending[*]$$_* \
  u_shaper.restart_pending[*]$$_DFF_P_

# New registers, which keep their multiplexers so that the release's clock gates keep their sets
# The patch adds none.
ECO_NEW_REGISTERS :=
