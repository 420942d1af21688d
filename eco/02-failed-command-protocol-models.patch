--- a/formal/cache_messages.m
+++ b/formal/cache_messages.m
@@ -11,6 +11,7 @@
   RELEASE_AT_COMMIT: true;
   SERVE_FROM_WRITE_QUEUE: true;
   WRITE_PATH_BUFFERED: false;
+  FAILED_COMMAND_WRITES: true;
 
 type
   key_t: 0..KEYS-1;
@@ -23,6 +24,7 @@
     key: key_t;
     dirty: boolean;
     current: boolean;
+    fresh: boolean;
   end;
 
   entry_rec_t: record
@@ -68,6 +70,7 @@
     key: key_t;
     current: boolean;
     command: boolean;
+    fresh: boolean;
   end;
 
 var
@@ -127,6 +130,13 @@
   response_error: boolean;
   response_current: boolean;
 
+  -- from the state check of a single-key command to its event, fresh marks each copy of
+  -- its key that holds the checked context or a newer one. Outside that span every fresh
+  -- flag is false.
+  checked: boolean;
+  memory_fresh: boolean;
+  read_fresh: boolean;
+
 function slot(k: key_t): 0..1;
 begin
   if k = 2 then
@@ -213,6 +223,46 @@
   end;
 end;
 
+function tracked(k: key_t): boolean;
+begin
+  return checked & k = program_key;
+end;
+
+-- every copy that is current when the command checks the context holds what it saw
+procedure start_check();
+begin
+  checked := true;
+  memory_fresh := memory_current[program_key];
+  for w: way_t do
+    if way[w].valid then
+      way[w].fresh := way[w].key = program_key & way[w].current;
+    end;
+  end;
+  if queue.valid then
+    queue.fresh := queue.key = program_key & queue.current;
+  end;
+  if path.valid then
+    path.fresh := path.key = program_key & path.current;
+  end;
+end;
+
+procedure end_check();
+begin
+  checked := false;
+  memory_fresh := false;
+  for w: way_t do
+    if way[w].valid then
+      way[w].fresh := false;
+    end;
+  end;
+  if queue.valid then
+    queue.fresh := false;
+  end;
+  if path.valid then
+    path.fresh := false;
+  end;
+end;
+
 procedure release_key(k: key_t);
 begin
   for e: entry_t do
@@ -282,13 +332,14 @@
 end;
 
 -- queue entry ready for the write path
-procedure enqueue_write(k: key_t; current: boolean; command: boolean);
+procedure enqueue_write(k: key_t; current: boolean; command: boolean; fresh: boolean);
 begin
   assert !queue.valid "write queue overflow";
   queue.valid := true;
   queue.key := k;
   queue.current := current;
   queue.command := command;
+  queue.fresh := tracked(k) & fresh;
 end;
 
 procedure write_finished();
@@ -364,6 +415,9 @@
   response_valid := false;
   undefine response_error;
   undefine response_current;
+  checked := false;
+  memory_fresh := false;
+  undefine read_fresh;
 end;
 
 -- requesters
@@ -486,9 +540,20 @@
   case S_READ:
     if !response_error then
       assert response_current "READ returned an old context";
+      if !program_wide then
+        start_check();
+      end;
+    end;
+    -- every single-key command here fails its state check, and one that does not write
+    -- goes straight to its release
+    if FAILED_COMMAND_WRITES | program_wide then
+      program := S_WRITE;
+      request_op := OP_WRITE;
+    else
+      event_writes := 0;
+      program := S_RELEASE;
+      request_op := OP_RELEASE;
     end;
-    program := S_WRITE;
-    request_op := OP_WRITE;
     request_valid := true;
   case S_WRITE:
     event_writes := 0;
@@ -520,6 +585,8 @@
 begin
   assert !(queue.valid & queue.command) & !(path.valid & path.command)
     "event before its write was accepted";
+  assert !checked | memory_fresh "event while memory is older than the checked context";
+  end_check();
   program := S_IDLE;
   undefine program_key;
   undefine program_wide;
@@ -583,8 +650,9 @@
     w := way_of(program_key);
     way[w].dirty := false;
     way[w].current := true;
+    way[w].fresh := tracked(program_key);
   end;
-  enqueue_write(program_key, true, true);
+  enqueue_write(program_key, true, true, true);
   command_done(false, false);
 end;
 
@@ -699,7 +767,7 @@
 begin
   v := fill_victim;
   if way[v].valid & way[v].dirty then
-    enqueue_write(way[v].key, way[v].current, false);
+    enqueue_write(way[v].key, way[v].current, false, way[v].fresh);
   end;
   undefine way[v];
   way[v].valid := false;
@@ -708,6 +776,7 @@
     way[v].key := fill_key;
     way[v].dirty := false;
     way[v].current := queue.current;
+    way[v].fresh := tracked(fill_key) & queue.fresh;
     lru := 1 - v;
     finish_fill(false);
   else
@@ -726,6 +795,7 @@
     read_error := fail;
     if !fail then
       read_current := memory_current[fill_key];
+      read_fresh := tracked(fill_key) & memory_fresh;
       assert read_current "refetch read memory older than a queued write";
     end;
   end;
@@ -745,11 +815,13 @@
     way[v].key := fill_key;
     way[v].dirty := false;
     way[v].current := read_current;
+    way[v].fresh := read_fresh;
     lru := 1 - v;
     finish_fill(false);
   end;
   undefine read_error;
   undefine read_current;
+  undefine read_fresh;
 end;
 
 -- the cache counts a write done when its last beat leaves the queue
@@ -761,6 +833,9 @@
     path := queue;
   else
     memory_current[queue.key] := queue.current;
+    if tracked(queue.key) then
+      memory_fresh := queue.fresh;
+    end;
   end;
   undefine queue;
   queue.valid := false;
@@ -772,6 +847,9 @@
 ==>
 begin
   memory_current[path.key] := path.current;
+  if tracked(path.key) then
+    memory_fresh := path.fresh;
+  end;
   undefine path;
   path.valid := false;
 end;
--- a/formal/cache_pipeline.m
+++ b/formal/cache_pipeline.m
@@ -10,6 +10,7 @@
   FLUSH_ON_TAG_WRITE: true;
   EXTRA_COMPARE: true;
   BUSY_WHILE_WAITING: true;
+  FAILED_COMMAND_WRITES: true;
 
 type
   key_t: 0..KEYS-1;
@@ -138,6 +139,8 @@
   program: program_t;
   program_key: key_t;
   program_wide: boolean;
+  -- a single-key command from its state check to its release, which fails the check
+  checked: boolean;
 
   -- the transfer pipeline holds the keys of slot 0, the lookup requester one of them
   holder: array [key_t] of holder_t;
@@ -225,6 +228,18 @@
   end;
 end;
 
+-- every single-key command here fails its state check, and one that does not write goes
+-- straight to its release
+procedure read_answered();
+begin
+  checked := !program_wide;
+  if FAILED_COMMAND_WRITES | program_wide then
+    program := S_WRITE;
+  else
+    program := S_RELEASE;
+  end;
+end;
+
 procedure clear_stage(var s: stage_t);
 begin
   undefine s;
@@ -329,6 +344,7 @@
   program := S_IDLE;
   undefine program_key;
   undefine program_wide;
+  checked := false;
 end;
 
 ruleset k: key_t do
@@ -527,7 +543,7 @@
         assert lines[w].key = r.key & lines[w].current "READ returned an old context";
         command_pending := false;
         command_granted := false;
-        program := S_WRITE;
+        read_answered();
       elsif r.kind = COMMAND & program = S_WRITE & !write_valid then
         -- a WRITE queues its line and, on a hit, rewrites the tag word clean;
         -- the data follows in the next cycle
@@ -611,6 +627,7 @@
           if !r.fail then
             w := hit_way(s2.tags, r.key);
             assert lines[w].key = r.key "update merged into another key's context";
+            assert !(checked & r.key = program_key) "update landed between a command's check and its release";
             c := lines[w].current;
             supersede(r.key);
             lines[w].current := c;
@@ -751,9 +768,11 @@
         if !slow_fail then
           w := slow_victim;
           assert lines[w].key = program_key & lines[w].current "READ returned an old context";
+          read_answered();
+        else
+          program := S_WRITE;
         end;
         command_pending := false;
-        program := S_WRITE;
       end;
       end_slow();
     case SP_COMMAND:
@@ -762,7 +781,7 @@
           w := hit_way(slow_tags, slow_request.key);
           assert lines[w].key = slow_request.key & lines[w].current "READ returned an old context";
           command_pending := false;
-          program := S_WRITE;
+          read_answered();
           end_slow();
         else
           slow_victim := victim(slow_tags);
@@ -860,6 +879,10 @@
       owned_wide := program_wide;
       match_valid := false;
     elsif program = S_RELEASE then
+      assert !checked | memory_current[program_key]
+             | (write_valid & write_key = program_key & write_current)
+        "release while memory and the write queue are older than the checked context";
+      checked := false;
       ownership := C_NONE;
       match_valid := false;
       undefine owned_key;
--- a/formal/model.mk
+++ b/formal/model.mk
@@ -10,9 +10,11 @@
   cache_messages:RELEASE_AT_COMMIT:false \
   cache_messages:SERVE_FROM_WRITE_QUEUE:false \
   cache_messages:WRITE_PATH_BUFFERED:true \
+  cache_messages:FAILED_COMMAND_WRITES:false \
   cache_pipeline:FLUSH_ON_TAG_WRITE:false \
   cache_pipeline:EXTRA_COMPARE:false \
-  cache_pipeline:BUSY_WHILE_WAITING:false
+  cache_pipeline:BUSY_WHILE_WAITING:false \
+  cache_pipeline:FAILED_COMMAND_WRITES:false
 
 .PHONY: model model-counterexamples
 
