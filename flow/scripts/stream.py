import importlib.util
import os
import sys

import pya

# the flow's own merge of DEF and cell GDS
spec = importlib.util.spec_from_file_location("def2stream", merge_script)
def2stream = importlib.util.module_from_spec(spec)
spec.loader.exec_module(def2stream)


# The GDS library and structure headers get zero dates instead of the time of the run, so that a rebuild of the
# same DEF gives the same bytes.
class Layout(pya.Layout):
    def write(self, path, options=None):
        options = options or pya.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        super().write(path, options)


class Api:
    Layout = Layout

    def __getattr__(self, name):
        return getattr(pya, name)


sys.exit(def2stream.merge_gds(pya_mod=Api(), tech_file=tech_file, layer_map=layer_map, in_def=in_def,
                              design_name=design_name, in_files=in_files, seal_file=seal_file, out_file=out_file,
                              allow_empty=os.environ.get("GDS_ALLOW_EMPTY", "")))
